include = ["signoff/lis.limits.toml", "signoff/lis.common.toml"]
design = "design.json"

[files]
synth = "build/synth/lis.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lis.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lis.sdc"]
