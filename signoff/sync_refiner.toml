# ==========================================================================
# sync_refiner.toml - sign-off configuration of the flat block at 115 MHz
# ==========================================================================
# The specification's limits, then the block's configuration shared by both
# grades (sync_refiner_block.toml)

include = ["signoff/sync_refiner.limits.toml", "signoff/sync_refiner_block.toml"]

[vars]
grade = "115"          # constraints/sync_refiner_grade_115.sdc: the clk period

# Release 2.0 against release 1.3 on the same workload run: at least 10%
# less power, and the run as long as release 1.3's (992,457.089 ns)
[[goal]]
figure = "power_mw"
max    = 46.0

[[goal]]
figure = "workload_ns"
min    = 992457.088
max    = 992457.090

# --------------------------------------------------------------------------
# Faults of the overrun and block rules, planted one at a time
# --------------------------------------------------------------------------
# The rules hold at both grades, so the 115 MHz configuration alone plants
# them
[[fault]]
patch = "tests/faults/overrun_pass_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overrun_judge_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/overrun_abandon.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stale_capture_change.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/start_keeps_flag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/start_keeps_rewrite.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/switch_keeps_rewrite.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/switch_at_decision.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/switch_before_decision.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rewrite_end_flag.patch"
fails = "bench"
