# ==========================================================================
# sync_refiner.toml - sign-off configuration of the flat block at 115 MHz
# ==========================================================================
# The specification's limits, then the block's configuration shared by both
# grades (sync_refiner_block.toml)

include = ["signoff/sync_refiner.limits.toml", "signoff/sync_refiner_block.toml"]

[vars]
grade = "115"          # constraints/sync_refiner_grade_115.sdc: the clk period
