# Top level: registers, dispatcher, collectors and eight lanes
kind = "block"
kit = "asap7"
cells = 30000

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# memory side, east
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# host side, west
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# AHB-Lite, north
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# AHB-Lite bus reset, synchronous to hclk and timed as an AHB-Lite input
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

# top metal
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# the top's share of the 3% static drop
[limits]
ir_drop_pct = 2.0

# throughput in each direction, 35.2 GB/s
[[goal]]
figure = "bench_compress_mbps"
min = 35200

[[goal]]
figure = "bench_decompress_mbps"
min = 35200

# read latency without contention, in core cycles
[[goal]]
figure = "bench_read_latency_cycles"
max = 26

# die outline, 791.424 x 395.820 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 313261.0
max = 313262.0
