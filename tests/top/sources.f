../../rtl/pkg/reduce_pkg.sv
../../models/ICGx1_ASAP7_75t_R.sv
../../models/fakeregfile_64x64.sv
../../models/fakeregfile_128x64.sv
../../rtl/lib/clock_gate.sv
../../rtl/lib/ram_64x64.sv
../../rtl/lib/ram_128x64.sv
../../rtl/lib/reset_sync.sv
../../rtl/lib/sync_bit.sv
../../rtl/slice/combine_key.sv
../../rtl/slice/combine_compare.sv
../../rtl/slice/combine_align.sv
../../rtl/slice/combine_round.sv
../../rtl/slice/combine_lane.sv
../../rtl/slice/slice_input_buffer.sv
../../rtl/slice/match_unit.sv
../../rtl/slice/accum_buffer.sv
../../rtl/slice/completion_unit.sv
../../rtl/slice/slice_feedthrough.sv
../../rtl/slice/reduce_slice.sv
../../rtl/top/regs_apb.sv
../../rtl/top/regs_command.sv
../../rtl/top/regs_event.sv
../../rtl/top/engine_regs.sv
../../rtl/top/reset_tree.sv
../../rtl/top/ingress_table.sv
../../rtl/top/egress_table.sv
../../rtl/top/slot_map.sv
../../rtl/top/ingress_channel.sv
../../rtl/top/dispatch_arbiter.sv
../../rtl/top/multicast_alloc.sv
../../rtl/top/egress_port.sv
../../rtl/top/reduce_engine.sv
top_tb.sv
