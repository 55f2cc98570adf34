# ============================================================================
# sqm_grade_150.sdc : core_clk period of the 150 MHz grade
# ============================================================================

# Read ahead of the mode constraints (sqm_func.sdc, sqm_shift.sdc)
set ::core_clk_period 6.666
