# ==========================================================================
# sync_refiner_eco_130.toml - sign-off of the metal revision at 130 MHz
# ==========================================================================
# The specification's limits, then the revision's configuration shared by
# both grades (sync_refiner_eco_block.toml)

include = ["signoff/sync_refiner_eco_130.limits.toml", "signoff/sync_refiner_eco_block.toml"]

[vars]
grade = "130"          # constraints/sync_refiner_grade_130.sdc: the clk period

# The workload runs clk at the grade's period, so that power is the grade's
[power]
workload = "test=workload,seed=8 +period_ns=7.692"
