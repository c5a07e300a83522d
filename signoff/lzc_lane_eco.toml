# ECO revision of the lane: the compressor codes by lazy matching (ECO 1)
include = ["signoff/lzc_lane.limits.toml", "signoff/lzc_lane.common.toml"]
design = "build/lzc_lane_eco1/design.json"

[files]
synth = "build/lzc_lane_eco1/synth.v"
def = "build/lzc_lane_eco1/final.def"
gds = "build/lzc_lane_eco1/final.gds"

# The patch is a script on the base lane's routed database. The clock tree, ports, pins and outline stay.
[frozen]
start = "build/lzc_lane/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
# the selection loop's later set and the switched literal's registers join existing clock leaves
except = ["u_compressor.later_*", "u_compressor.*_deferred*", "u_compressor.*start_byte*"]
reason = "ECO 1 changes the selection loop and token stage of the compressor, by a script on the routed base lane"
