# ============================================================================
# sqm150_eco.toml : sign-off of the latched-flags ECO, 150 MHz
# ============================================================================

include = ["signoff/sqm150_eco.limits.toml", "signoff/sqm_common.toml", "signoff/sqm_eco_common.toml", "signoff/sqm_eco_frozen.toml"]
design  = "design150_eco.json"

# The ECO is judged in its own folder against release 1.1's build
[vars]
build = "build/sqm"
eco   = "build/sqm_eco"

[files]
synth = "$eco/synth.v"
odb   = "$eco/final.odb"
gds   = "$eco/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sqm_grade_150.sdc", "constraints/sqm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sqm_grade_150.sdc", "constraints/sqm_shift.sdc"]
