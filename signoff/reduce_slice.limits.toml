# Reduction slice: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"
cells = 88000

# Static drop: 2.5% per rail over both levels, shared as 0.85% in the slice and 1.65% at the top
[limits]
ir_drop_pct = 0.85

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: a square core sized for 62% utilization of the synthesized cells and RAMs, with its pin margin
[[goal]]
figure = "die_area_um2"
max = 12140
