# ==========================================================================
# sync_refiner_fix_130.toml - overrun fix on release 2.0's layout at 130 MHz
# ==========================================================================
# The specification's limits of the fix at the 130 MHz grade, then the
# metal revision (sync_refiner_metal.toml) and the fix's layout, views and
# faults (sync_refiner_fix_block.toml)

include = ["signoff/sync_refiner_fix_130.limits.toml", "signoff/sync_refiner_metal.toml",
           "signoff/sync_refiner_fix_block.toml"]

[vars]
grade = "130"          # constraints/sync_refiner_grade_130.sdc: the clk period

# The workload runs clk at the grade's period, so that power is the grade's
[power]
workload = "test=workload,seed=8 +period_ns=7.692"
