# ============================================================================
# sqm_eco.toml : sign-off of the packet start ECO, 140 MHz
# ============================================================================

include = ["signoff/sqm.limits.toml", "signoff/sqm_common.toml", "signoff/sqm_eco_common.toml",
           "signoff/sqm_eco_frozen.toml"]
design  = "design_eco.json"

# The ECO is judged in its own folder against release 1.4's build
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
sdc  = ["constraints/sqm_grade_140.sdc", "constraints/sqm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sqm_grade_140.sdc", "constraints/sqm_shift.sdc"]

# ============================================================================
# Goals
# ============================================================================

# No less setup slack at this period than release 1.4 had
[[goal]]
figure = "setup_slack_ns"
min    = 0.671

# Power on the workload at least 8% below release 1.3.1's 98.40 mW, as release 1.4
[[goal]]
figure = "power_mw"
max    = 90.5
