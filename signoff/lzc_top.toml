include = ["signoff/lzc_top.limits.toml", "signoff/lzc_top.common.toml"]
design = "design.json"

# -D top=FOLDER judges a top built in another folder
[vars]
top = "build/lzc_top"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"
