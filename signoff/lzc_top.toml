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

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "lzc_lane"
lef = "build/lzc_lane/lzc_lane.lef"
gds = "build/lzc_lane/final.gds"
lib = { slow = "build/lzc_lane/lzc_lane_slow.lib", typical = "build/lzc_lane/lzc_lane_typical.lib", fast = "build/lzc_lane/lzc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops and stitched into one chain on each clock after the first global placement"
