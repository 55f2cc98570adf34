# ============================================================================
# sqm_spare_trial.toml : metal-only change trial on spare cells
# ============================================================================

# The trial writes the list of nets that it rewired into its own folder,
# and that list is the frozen table's exceptions
include = ["signoff/sqm150.limits.toml", "signoff/sqm_common.toml", "$trial/frozen_except.toml"]
design  = "design150.json"

# A trial in another folder is judged with -D trial=FOLDER
[vars]
trial = "build/sqm/spare_trial"

[files]
odb = "$trial/trial.odb"
gds = "$trial/trial.gds"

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
# Frozen layout
# ============================================================================

# Every cell and fill cell keeps its place, and the wiring of every net but
# the rewired ones is the start's on every metal and cut layer
[frozen]
start  = "$trial/start.odb"
keep   = ["base_layers", "ports", "pins", "outline", "logic"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the trial puts two spare inverters into one net and a spare diode on it, and routes only that net, the pair's nets and the spares' tie nets, on Metal1 to Metal5"
