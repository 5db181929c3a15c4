# ==========================================================================
# sync_refiner_130.toml - sign-off configuration of the 130 MHz speed grade
# ==========================================================================
# The specification's limits, then the block's configuration shared by both
# grades (sync_refiner_block.toml)

include = ["signoff/sync_refiner_130.limits.toml", "signoff/sync_refiner_block.toml"]

[vars]
grade = "130"          # constraints/sync_refiner_grade_130.sdc: the clk period
