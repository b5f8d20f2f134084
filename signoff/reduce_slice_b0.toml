# Reduction slice, revision B0: repeated-child drop from spare cells
include = "signoff/reduce_slice.limits.toml"
design = "$b0/designs/reduce_slice.json"

# A0's build folder, from which B0 starts, and B0's own
[vars]
a0 = "build/reduce_slice"
b0 = "build/b0"

[files]
synth = "$b0/reduce_slice/synth.v"
def = "$b0/reduce_slice/final.def"
gds = "$b0/reduce_slice/final.gds"

# Metal-only change on A0's routed layout
[frozen]
start = "$a0/final.def"
keep = ["placement", "base_layers", "ports", "pins", "outline"]
layers = ["V0"]
reason = "revision B0 is a metal-only respin of A0, so cells, their places and every layer below M1 stay as A0 has them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Slice bench, with the slice as dut, for what the engine's ports can't show
[[extra_bench]]
top = "reduce_slice_tb"
files = ["$b0/src/tb/reduce_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=classes",
  "+test=random +seed=1",
  "+test=random +seed=2",
  "+test=drops +seed=1",
  "+test=drops +seed=2",
  "+test=readout",
  "+test=credits",
  "+test=lengths",
]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/reduce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reduce_slice.shift.sdc"]

# Minimum input delays by interface, from the registers of the top that
# drive them (specification, section Slice port budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.035, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [0.026, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.026, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ft_in_valid"
modes = ["func"]
input_ns = [0.029, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ft_in_data*"
modes = ["func"]
input_ns = [0.029, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ft_credit_in"
modes = ["func"]
input_ns = [0.029, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.027, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Maximum output delays and loads by interface, from the top's part of
# each path and its load (specification, section Slice port budgets)
[[timing.port]]
name = "out_valid"
modes = ["func"]
input_ns = [0.035, 0.3]
output_ns = [0.0, 0.535]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 33

[[timing.port]]
name = "out_data*"
modes = ["func"]
input_ns = [0.035, 0.3]
output_ns = [0.0, 0.535]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 33

[[timing.port]]
name = "ft_out_valid"
modes = ["func"]
input_ns = [0.035, 0.3]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 36

[[timing.port]]
name = "ft_out_data*"
modes = ["func"]
input_ns = [0.035, 0.3]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 36

[[timing.port]]
name = "ft_credit_out"
modes = ["func"]
input_ns = [0.035, 0.3]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 36

[[timing.port]]
name = "mc_request"
modes = ["func"]
input_ns = [0.035, 0.3]
output_ns = [0.0, 0.525]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 32

[[timing.port]]
name = "mc_group*"
modes = ["func"]
input_ns = [0.035, 0.3]
output_ns = [0.0, 0.525]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 32

[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.035, 0.3]
output_ns = [0.0, 0.345]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 28

[[timing.port]]
name = "in_credit"
modes = ["func"]
input_ns = [0.035, 0.3]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

# Minimum input delays by interface, from the registers of the top that
# drive them (specification, section Slice port budgets)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.035, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_valid"
modes = ["shift"]
input_ns = [0.026, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_data*"
modes = ["shift"]
input_ns = [0.026, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ft_in_valid"
modes = ["shift"]
input_ns = [0.029, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ft_in_data*"
modes = ["shift"]
input_ns = [0.029, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ft_credit_in"
modes = ["shift"]
input_ns = [0.029, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.027, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Output loads by interface, as in the functional mode
[[timing.port]]
name = "out_valid"
modes = ["shift"]
input_ns = [0.035, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 33

[[timing.port]]
name = "out_data*"
modes = ["shift"]
input_ns = [0.035, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 33

[[timing.port]]
name = "ft_out_valid"
modes = ["shift"]
input_ns = [0.035, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 36

[[timing.port]]
name = "ft_out_data*"
modes = ["shift"]
input_ns = [0.035, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 36

[[timing.port]]
name = "ft_credit_out"
modes = ["shift"]
input_ns = [0.035, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 36

[[timing.port]]
name = "mc_request"
modes = ["shift"]
input_ns = [0.035, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 32

[[timing.port]]
name = "mc_group*"
modes = ["shift"]
input_ns = [0.035, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 32

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.035, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 28

[[timing.port]]
name = "in_credit"
modes = ["shift"]
input_ns = [0.035, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"

[[allow]]
what = "constant_output"
names = ["out_data[296]", "out_data[297]", "out_data[298]", "out_data[299]", "out_data[300]", "out_data[301]", "out_data[302]", "out_data[303]", "out_data[304]", "out_data[305]", "out_data[306]", "out_data[307]", "out_data[308]", "out_data[309]", "out_data[310]", "out_data[311]", "out_data[320]", "out_data[321]"]
reason = "result words always carry kind 0 and an expected mask of 0 in the link word format"

# Each RAM is taken at the specification's 1.5 mW
[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
