include = ["signoff/lzc_top.limits.toml", "signoff/lzc_top.common.toml"]
design = "design.json"

# -D top=FOLDER judges a top built in another folder
[vars]
top = "build/lzc_top"
lane = "build/lzc_lane"
lane_abstract = "build/lzc_top/lzc_lane.lef"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"
