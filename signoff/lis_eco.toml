include = ["signoff/lis.limits.toml", "signoff/lis.common.toml"]
design = "design.json"

# The frozen design's standard cells, counted by make in the frozen netlist (make eco-signoff). Left at 0, the
# budget below can't be computed and its goal fails.
[vars]
frozen_cells = "0"

[files]
synth = "build/synth/lis.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# CORNERS
# The kit update raises the wire capacitance, so every corner extracts with the updated rules.
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# FROZEN DATABASE
# Outline, macros and pins stay as they were, and the logic changes only by sizes and buffers. Cells that the repair
# leaves as they are keep their places, and the clock tree is not touched.
[frozen]
start = "build/pnr/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# GOALS
# The ECO may add, remove or resize at most 10% of the frozen design's standard cells.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"

[[goal]]
figure = "eco_changed_share"
value = "eco_cells_changed / $frozen_cells"
max = 0.10

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lis.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lis.sdc"]
