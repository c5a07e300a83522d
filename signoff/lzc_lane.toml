include = ["signoff/lzc_lane.limits.toml", "signoff/lzc_lane.common.toml"]
design = "designs/lzc_lane.json"

[files]
synth = "build/lzc_lane/synth.v"
def = "build/lzc_lane/final.def"
gds = "build/lzc_lane/final.gds"
