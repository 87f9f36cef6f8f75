include = ["signoff/lis_900.limits.toml", "signoff/lis.common.toml"]
design = "designs/lis_900_eco.json"

# The patched RTL's own synthesis, which the ECO's netlist is proved equal to.
[files]
synth = "build/lis_900_eco/synth/lis.v"
def = "build/lis_900_eco/pnr/final.def"
gds = "build/lis_900_eco/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lis.sdc"]
vars = { LIS_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/lis.sdc"]
vars = { LIS_GRADE = "900" }

# CORNERS
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# BASE LAYERS
# The change goes in on metal and via masks alone: every cell of the base stays as and where it is, fill included,
# so no cell is sized, swapped to another threshold voltage or moved, and timing is met with spare buffers and
# wiring only. Ports, pins, pin order and outline stay those of the base, which holds them to release 1.0's slot.
[frozen]
start = "build/lis_900_spares/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only functional change on the base with spare cells"

# GOALS
# Only the nets that the patch touches are routed again: the patch's own nets, the nets whose loads it takes over,
# the spare flops' scan nets and the spare ties that lose a pin, under a hundred for this change. The bound leaves
# room for spare buffers on the run from the CSR to the predictor.
[[goal]]
figure = "nets_rerouted"
max = 150
