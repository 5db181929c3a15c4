# ==========================================================================
# sync_refiner_eco.toml - sign-off of the metal revision at 115 MHz
# ==========================================================================
# The specification's limits, then the revision's configuration shared by
# both grades (sync_refiner_eco_block.toml)

include = ["signoff/sync_refiner_eco.limits.toml", "signoff/sync_refiner_eco_block.toml"]

[vars]
grade = "115"          # constraints/sync_refiner_grade_115.sdc: the clk period
