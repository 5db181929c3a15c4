# ============================================================================
# sync_refiner_grade_130.sdc - clk period of the 130 MHz speed grade
# ============================================================================
# Read ahead of a mode's constraints (sync_refiner_func.sdc or
# sync_refiner_shift.sdc), which take every bound of one clk period from it.
# The two grades differ in this number alone.

set ::clk_period 7.692
