# ============================================================================
# sqm_base.toml : release 1.1's views and faults, both speed grades
# ============================================================================

# ============================================================================
# Released views
# ============================================================================

# The abstract and the timing models under views/ are the ones handed to the
# chip, written by make release-views, so every run holds them to its own.
[[rebuilt]]
committed = "views/sqm.lef"
built     = "$build/views/sqm.lef"

[[rebuilt]]
committed = "views/sqm_*.lib"
built     = "$build/views/sqm_*.lib"

# ============================================================================
# Faults
# ============================================================================

[[fault]]
patch   = "tests/faults/async_host_flush.patch"
command = "scripts/reset_assert.sh"
says    = "core-side clear changed"
