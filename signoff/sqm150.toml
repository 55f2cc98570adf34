# ============================================================================
# sqm150.toml : sign-off configuration of the sqm strip, 150 MHz
# ============================================================================

include = ["signoff/sqm150.limits.toml", "signoff/sqm_common.toml", "signoff/sqm_base.toml"]
design  = "design150.json"

# A finished build in another folder is judged with -D build=FOLDER
[vars]
build = "build/sqm"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sqm_grade_150.sdc", "constraints/sqm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sqm_grade_150.sdc", "constraints/sqm_shift.sdc"]


# ============================================================================
# Goals
# ============================================================================

# No less setup slack at 6.666 ns than release 1.2 had
[[goal]]
figure = "setup_slack_ns"
min    = 0.085
