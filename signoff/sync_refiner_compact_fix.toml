# ==========================================================================
# sync_refiner_compact_fix.toml - overrun fix on the compact derivative
# ==========================================================================
# The specification's limits of the derivative's fix, then the metal
# revision (sync_refiner_metal.toml). The layout is the derivative's final
# layout of release 2.1 changed in metal by make eco-layout
# CONFIG=sync_refiner_compact, and its views go to views/compact_fix.

include = ["signoff/sync_refiner_compact_fix.limits.toml", "signoff/sync_refiner_metal.toml"]

[vars]
grade = "115"          # constraints/sync_refiner_grade_115.sdc: the clk period
final = "build/compact/eco/final"
start = "build/compact/final"

# --------------------------------------------------------------------------
# Release 2.0's terms planted one at a time
# --------------------------------------------------------------------------
[[fault]]
patch = "tests/faults/release_2_0_pass_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_2_0_judge_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_2_0_abandon.patch"
fails = "bench"

# --------------------------------------------------------------------------
# Hand-off views of the fix, committed and rebuilt by make eco-views
# CONFIG=sync_refiner_compact
# --------------------------------------------------------------------------
[[rebuilt]]
committed = "views/compact_fix/sync_refiner.lef"
built     = "build/compact/eco/views/sync_refiner.lef"

[[rebuilt]]
committed = "views/compact_fix/sync_refiner_*.lib"
built     = "build/compact/eco/views/sync_refiner_*.lib"

[[rebuilt]]
committed = "views/compact_fix/sync_refiner_spares.txt"
built     = "build/compact/eco/views/sync_refiner_spares.txt"
