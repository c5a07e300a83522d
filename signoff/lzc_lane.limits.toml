# Compression lane, hardened once and placed eight times in lzc_top
kind = "block"
kit = "asap7"
cells = 52000

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# lane metal
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# the lane's share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[power]
macro_mw = { fakeram7_64x256 = 3.0 }

# lane outline, 187.056 x 145.260 um at 46% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 27171.5
max = 27172.0
