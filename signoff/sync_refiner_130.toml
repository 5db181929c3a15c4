# ==========================================================================
# sync_refiner_130.toml - sign-off configuration of the 130 MHz speed grade
# ==========================================================================
# The specification's limits, then the block's configuration shared by both
# grades (sync_refiner_block.toml)

include = ["signoff/sync_refiner_130.limits.toml", "signoff/sync_refiner_block.toml"]

[vars]
grade = "130"          # constraints/sync_refiner_grade_130.sdc: the clk period

# The workload runs clk at the grade's period, so that power is the grade's;
# sign-off fails the power check if it differs from the constraints' period
[power]
workload = "test=workload,seed=8 +period_ns=7.692"

# Release 2.0 against release 1.3 on the same workload run: at least 10%
# less power, and the run as long as release 1.3's (879,287.905 ns)
[[goal]]
figure = "power_mw"
max    = 51.9

[[goal]]
figure = "workload_ns"
min    = 879287.904
max    = 879287.906
