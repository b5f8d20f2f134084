# All-reduce engine top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 66000

# Static drop: 2.5% per rail over both levels, shared as 0.85% in the slice and 1.65% at the top
[limits]
ir_drop_pct = 1.65

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Crossbar-adjacent channels, both directions
[[timing.port]]
name = "ingress*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "egress*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Sustained rate: the lesser of four beats per cycle and six slices at LANES/8 beats per cycle each
[[goal]]
figure = "throughput_ratio"
value = "bench_throughput_beats_per_cycle / min(4.0, 0.75 * bench_lanes)"
min = 0.975

# Last child's final ingress beat to the first egress beat, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline at RTL freeze: six slices in two columns of three with channels of at most 12 um, the west, east and south strips, and the keep-out
[[goal]]
figure = "die_area_um2"
max = 134100
