include = "signoff/lzc_top.limits.toml"
design = "design.json"

[files]
synth = "build/lzc_top/synth.v"
def = "build/lzc_top/final.def"
gds = "build/lzc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lzc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_top_shift.sdc"]

# drivers and loads of every port, in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# hresetn is the fabric's synchronous bus reset, released on an hclk edge, so it is an AHB input
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.25]

# scan ports in functional mode: held by the tester, outputs timed for hold only
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.0]

# shift mode keeps the functional budgets at the 10 ns shift clocks, and gives the scan ports 4 ns
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "lzc_lane"
lef = "build/lzc_top/lzc_lane.lef"
gds = "build/lzc_lane/final.gds"
lib = { slow = "build/lzc_lane/final/lzc_lane_slow.lib", typical = "build/lzc_lane/final/lzc_lane_typical.lib", fast = "build/lzc_lane/final/lzc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops and stitched into one chain on each clock after the first global placement"
