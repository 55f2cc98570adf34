# ============================================================================
# sqm_eco_common.toml : views and faults of the latched-flags ECO
# ============================================================================

# ============================================================================
# Released views
# ============================================================================

# The ECO keeps release 1.1's pins and outline, so its abstract must equal
# release 1.1's. Its timing models are its own, under views/eco.
[[rebuilt]]
committed = "views/sqm.lef"
built     = "$eco/views/sqm.lef"

[[rebuilt]]
committed = "views/eco/sqm.lef"
built     = "$eco/views/sqm.lef"

[[rebuilt]]
committed = "views/eco/sqm_*.lib"
built     = "$eco/views/sqm_*.lib"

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
# Targets of release 1.2
# ============================================================================

# The patch needs 366 gates and 33 flops beyond release 1.1's netlist
# (flow/eco_diff.py on the ECO netlist), so the ECO may add twice 399 cells
# with its repair, clock and antenna cells.
[[goal]]
figure = "cells_added"
max = 798

[[goal]]
figure = "cells_moved"
max = 0
