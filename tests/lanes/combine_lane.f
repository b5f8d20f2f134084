rtl/pkg/reduce_pkg.sv
rtl/lib/clock_gate.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/slice/combine_key.sv
rtl/slice/combine_compare.sv
rtl/slice/combine_align.sv
rtl/slice/combine_round.sv
rtl/slice/combine_lane.sv
tests/lanes/combine_lane_tb.sv
