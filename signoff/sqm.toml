# ============================================================================
# sqm.toml : sign-off configuration of the sqm strip, 140 MHz
# ============================================================================

include = ["signoff/sqm.limits.toml", "signoff/sqm_common.toml", "signoff/sqm_base.toml"]
design  = "design.json"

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
sdc  = ["constraints/sqm_grade_140.sdc", "constraints/sqm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sqm_grade_140.sdc", "constraints/sqm_shift.sdc"]



# ============================================================================
# Goals
# ============================================================================

# Power on the workload at least 8% below release 1.3.1's 98.40 mW
[[goal]]
figure = "power_mw"
max    = 90.5

# No more standard-cell area than release 1.3
[[goal]]
figure = "cell_area_um2"
max    = 1365615
