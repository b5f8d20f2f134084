# Reduction slice, hardened partition
include = "signoff/reduce_slice.limits.toml"
design = "designs/reduce_slice.json"

[files]
synth = "build/reduce_slice/synth.v"
def = "build/reduce_slice/final.def"
gds = "build/reduce_slice/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"

[[allow]]
what = "constant_output"
names = ["err_repeated_child"]
reason = "reserved for revision B0, which drives it from spare cells"
