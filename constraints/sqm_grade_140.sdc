# ============================================================================
# sqm_grade_140.sdc : core_clk period of the 140 MHz grade
# ============================================================================

# Read ahead of the mode constraints (sqm_func.sdc, sqm_shift.sdc)
set ::core_clk_period 7.142
