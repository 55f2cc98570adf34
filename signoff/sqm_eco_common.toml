# ============================================================================
# sqm_eco_common.toml : views, faults and targets of the ECO
# ============================================================================

# ============================================================================
# Released views
# ============================================================================

# The ECO keeps release 1.4's pins and outline, so its abstract must equal
# release 1.4's. Its timing models, spare list and offset report are its
# own, under views/eco and beside release 1.4's.
[[rebuilt]]
committed = "views/sqm.lef"
built     = "$eco/views/sqm.lef"

[[rebuilt]]
committed = "views/eco/sqm.lef"
built     = "$eco/views/sqm.lef"

[[rebuilt]]
committed = "views/eco/sqm_*.lib"
built     = "$eco/views/sqm_*.lib"

[[rebuilt]]
committed = "views/eco/sqm_spares.txt"
built     = "$eco/views/sqm_spares.txt"

[[rebuilt]]
committed = "constraints/sqm_offsets_eco.sdc"
built     = "$eco/offsets/sqm_offsets.sdc"

# ============================================================================
# Faults
# ============================================================================

# The reset runs read the patched copy, which make remakes from the planted
# RTL
[[fault]]
patch   = "tests/faults/async_host_flush.patch"
command = "make eco-src && make BUILD=build/sqm_eco reset-assert GRADES=150"
says    = "core-side clear changed"

# ============================================================================
# Targets of release 1.4.1
# ============================================================================

# A metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# No more standard-cell area, and no less hold slack, than release 1.4
[[goal]]
figure = "cell_area_um2"
max    = 1361437

[[goal]]
figure = "hold_slack_ns"
min    = 0.047
