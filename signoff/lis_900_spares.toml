include = ["signoff/lis_900.limits.toml", "signoff/lis.common.toml"]
design = "designs/lis_900.json"

[files]
synth = "build/lis_900_spares/synth/lis.v"
def = "build/lis_900_spares/pnr/final.def"
gds = "build/lis_900_spares/pnr/final.gds"

# MODES
# The constraints take the grade from LIS_GRADE.
[[mode]]
name = "func"
sdc = ["constraints/lis.sdc"]
vars = { LIS_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/lis.sdc"]
vars = { LIS_GRADE = "900" }

# CORNERS
# The grade is built on the updated kit, so every corner extracts with the updated rules.
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# SLOT
# The grade's base with spare cells replaces release 1.0 in its slot like the grade itself, so its ports, pin shapes,
# pin order and outline are those of release 1.0's routed layout.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade with spare cells drops into the slot of release 1.0"
