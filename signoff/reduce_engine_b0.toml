# All-reduce engine, top level, revision B0: NO_FREE_SLOT source from spare cells,
# on the slices of revision B0
include = "signoff/reduce_engine.limits.toml"
design = "$b0/designs/reduce_engine.json"

# A0's build folder, from which B0 starts, and B0's own
[vars]
a0 = "build/reduce_engine"
b0 = "build/b0"
patience = 4

[files]
synth = "$b0/reduce_engine/synth.v"
def = "$b0/reduce_engine/final.def"
gds = "$b0/reduce_engine/final.gds"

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

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "reduce_slice"
lef = "$b0/reduce_slice/reduce_slice.lef"
gds = "$b0/reduce_slice/final.gds"
lib = { slow = "$b0/reduce_slice/reduce_slice_slow.lib", fast = "$b0/reduce_slice/reduce_slice_fast.lib", typical = "$b0/reduce_slice/reduce_slice_typical.lib" }
report = "build/signoff/reduce_slice_b0/report.json"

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

[[allow]]
what = "constant_output"
names = ["apb_prdata[7]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[15]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]"]
reason = "bits that no register of the map defines read as zero"

[[allow]]
what = "constant_output"
names = ["egress0_header[40]", "egress0_header[41]", "egress0_header[42]", "egress0_header[43]", "egress0_header[44]", "egress0_header[45]", "egress0_header[46]", "egress0_header[47]", "egress0_header[48]", "egress0_header[49]", "egress0_header[50]", "egress0_header[51]", "egress0_header[52]", "egress0_header[53]", "egress0_header[54]", "egress0_header[55]", "egress0_header[56]", "egress0_header[57]", "egress0_header[58]", "egress0_header[59]", "egress0_header[60]", "egress0_header[61]", "egress0_header[62]", "egress0_header[63]", "egress1_header[40]", "egress1_header[41]", "egress1_header[42]", "egress1_header[43]", "egress1_header[44]", "egress1_header[45]", "egress1_header[46]", "egress1_header[47]", "egress1_header[48]", "egress1_header[49]", "egress1_header[50]", "egress1_header[51]", "egress1_header[52]", "egress1_header[53]", "egress1_header[54]", "egress1_header[55]", "egress1_header[56]", "egress1_header[57]", "egress1_header[58]", "egress1_header[59]", "egress1_header[60]", "egress1_header[61]", "egress1_header[62]", "egress1_header[63]", "egress2_header[40]", "egress2_header[41]", "egress2_header[42]", "egress2_header[43]", "egress2_header[44]", "egress2_header[45]", "egress2_header[46]", "egress2_header[47]", "egress2_header[48]", "egress2_header[49]", "egress2_header[50]", "egress2_header[51]", "egress2_header[52]", "egress2_header[53]", "egress2_header[54]", "egress2_header[55]", "egress2_header[56]", "egress2_header[57]", "egress2_header[58]", "egress2_header[59]", "egress2_header[60]", "egress2_header[61]", "egress2_header[62]", "egress2_header[63]", "egress3_header[40]", "egress3_header[41]", "egress3_header[42]", "egress3_header[43]", "egress3_header[44]", "egress3_header[45]", "egress3_header[46]", "egress3_header[47]", "egress3_header[48]", "egress3_header[49]", "egress3_header[50]", "egress3_header[51]", "egress3_header[52]", "egress3_header[53]", "egress3_header[54]", "egress3_header[55]", "egress3_header[56]", "egress3_header[57]", "egress3_header[58]", "egress3_header[59]", "egress3_header[60]", "egress3_header[61]", "egress3_header[62]", "egress3_header[63]"]
reason = "the header's reserved bits 63 to 40 are sent as zero"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "bits that no register of the map defines are ignored on writes"

[[allow]]
what = "unread_input"
names = ["ingress0_header[40]", "ingress0_header[41]", "ingress0_header[42]", "ingress0_header[43]", "ingress0_header[44]", "ingress0_header[45]", "ingress0_header[46]", "ingress0_header[47]", "ingress0_header[48]", "ingress0_header[49]", "ingress0_header[50]", "ingress0_header[51]", "ingress0_header[52]", "ingress0_header[53]", "ingress0_header[54]", "ingress0_header[55]", "ingress0_header[56]", "ingress0_header[57]", "ingress0_header[58]", "ingress0_header[59]", "ingress0_header[60]", "ingress0_header[61]", "ingress0_header[62]", "ingress0_header[63]", "ingress1_header[40]", "ingress1_header[41]", "ingress1_header[42]", "ingress1_header[43]", "ingress1_header[44]", "ingress1_header[45]", "ingress1_header[46]", "ingress1_header[47]", "ingress1_header[48]", "ingress1_header[49]", "ingress1_header[50]", "ingress1_header[51]", "ingress1_header[52]", "ingress1_header[53]", "ingress1_header[54]", "ingress1_header[55]", "ingress1_header[56]", "ingress1_header[57]", "ingress1_header[58]", "ingress1_header[59]", "ingress1_header[60]", "ingress1_header[61]", "ingress1_header[62]", "ingress1_header[63]", "ingress2_header[40]", "ingress2_header[41]", "ingress2_header[42]", "ingress2_header[43]", "ingress2_header[44]", "ingress2_header[45]", "ingress2_header[46]", "ingress2_header[47]", "ingress2_header[48]", "ingress2_header[49]", "ingress2_header[50]", "ingress2_header[51]", "ingress2_header[52]", "ingress2_header[53]", "ingress2_header[54]", "ingress2_header[55]", "ingress2_header[56]", "ingress2_header[57]", "ingress2_header[58]", "ingress2_header[59]", "ingress2_header[60]", "ingress2_header[61]", "ingress2_header[62]", "ingress2_header[63]", "ingress3_header[40]", "ingress3_header[41]", "ingress3_header[42]", "ingress3_header[43]", "ingress3_header[44]", "ingress3_header[45]", "ingress3_header[46]", "ingress3_header[47]", "ingress3_header[48]", "ingress3_header[49]", "ingress3_header[50]", "ingress3_header[51]", "ingress3_header[52]", "ingress3_header[53]", "ingress3_header[54]", "ingress3_header[55]", "ingress3_header[56]", "ingress3_header[57]", "ingress3_header[58]", "ingress3_header[59]", "ingress3_header[60]", "ingress3_header[61]", "ingress3_header[62]", "ingress3_header[63]"]
reason = "the header's reserved bits 63 to 40 are ignored at ingress"

# Clock-domain crossings between the APB block (pclk) and the core (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.command_request", "u_regs.u_apb.event_ack", "u_regs.u_command.command_ack", "u_regs.u_event.event_request"]
reason = "request and acknowledge of the command and event handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.command_index", "u_regs.u_apb.command_entry", "u_regs.u_apb.command_release"]
reason = "command fields held in pclk from the request until the acknowledge, taken in clk when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_event.event_first_source", "u_regs.u_event.event_first_valid", "u_regs.u_event.event_first_cause", "u_regs.u_event.event_slice", "u_regs.u_event.event_no_free_slot", "u_regs.u_event.event_ingress"]
reason = "event fields held in clk from the request until the acknowledge, taken in pclk when the synchronized request arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in each domain that it resets"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs are read only in shift mode; with scan_en held low in the functional mode no register takes them"
