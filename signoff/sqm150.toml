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

# Power on the workload at least 10% below release 1.3.1's 101.19 mW
[[goal]]
figure = "power_mw"
max    = 91.0

# No more standard-cell area than release 1.3
[[goal]]
figure = "cell_area_um2"
max    = 1365615
