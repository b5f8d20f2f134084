../../rtl/pkg/reduce_pkg.sv
../../rtl/lib/sync_bit.sv
../../rtl/lib/reset_sync.sv
../../rtl/lib/clock_gate.sv
../../models/ICGx1_ASAP7_75t_R.sv
../../rtl/top/regs_apb.sv
../../rtl/top/regs_command.sv
../../rtl/top/regs_event.sv
../../rtl/top/engine_regs.sv
regs_tb.sv
