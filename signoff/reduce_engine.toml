# All-reduce engine, top level
include = "signoff/reduce_engine.limits.toml"
design = "designs/reduce_engine.json"
patience = 4

[files]
synth = "build/reduce_engine/synth.v"
def = "build/reduce_engine/final.def"
gds = "build/reduce_engine/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "reduce_slice"
lef = "build/reduce_slice/reduce_slice.lef"
gds = "build/reduce_slice/final.gds"
lib = { slow = "build/reduce_slice/reduce_slice_slow.lib", fast = "build/reduce_slice/reduce_slice_fast.lib", typical = "build/reduce_slice/reduce_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/reduce_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reduce_engine.shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped after the floorplan and chained after global placement"
