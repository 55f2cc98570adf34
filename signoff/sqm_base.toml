# ============================================================================
# sqm_base.toml : released views and faults, both speed grades
# ============================================================================

# ============================================================================
# Released views
# ============================================================================

# The abstract, the timing models and the spare list under views/ are the
# ones handed to the chip, written by make release-views, so every run holds
# them to its own. The offset report is written from the clock reports of
# the 150 MHz grade before sign-off.
[[rebuilt]]
committed = "views/sqm.lef"
built     = "$build/views/sqm.lef"

[[rebuilt]]
committed = "views/sqm_*.lib"
built     = "$build/views/sqm_*.lib"

[[rebuilt]]
committed = "views/sqm_spares.txt"
built     = "$build/views/sqm_spares.txt"

[[rebuilt]]
committed = "constraints/sqm_offsets.sdc"
built     = "$build/offsets/sqm_offsets.sdc"

# ============================================================================
# Faults
# ============================================================================

[[fault]]
patch   = "tests/faults/async_host_flush.patch"
command = "scripts/reset_assert.sh"
says    = "core-side clear changed"
