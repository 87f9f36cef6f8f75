include = ["signoff/lis.limits.toml", "signoff/lis.common.toml"]

[files]
synth = "build/synth/lis.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
