# ==========================================================================
# sync_refiner_fix.toml - overrun fix on release 2.0's layout at 115 MHz
# ==========================================================================
# The specification's limits of the fix, then the metal revision's frozen
# base layers, sources and checks (sync_refiner_metal.toml) and the fix's
# own layout, views and faults (sync_refiner_fix_block.toml)

include = ["signoff/sync_refiner_fix.limits.toml", "signoff/sync_refiner_metal.toml",
           "signoff/sync_refiner_fix_block.toml"]

[vars]
grade = "115"          # constraints/sync_refiner_grade_115.sdc: the clk period
