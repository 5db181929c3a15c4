# ==========================================================================
# sync_refiner_fix_block.toml - the overrun fix on release 2.0's layout
# ==========================================================================
# Shared by both grades. The layout is release 2.0's final layout changed
# in metal by make eco-layout, and its views go to views/fix, so that
# release 2.0's configurations keep proving views/ against their build.

[vars]
final = "build/eco/final"
start = "build/final"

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
# --------------------------------------------------------------------------
[[rebuilt]]
committed = "views/fix/sync_refiner.lef"
built     = "build/eco/views/sync_refiner.lef"

[[rebuilt]]
committed = "views/fix/sync_refiner_*.lib"
built     = "build/eco/views/sync_refiner_*.lib"

[[rebuilt]]
committed = "views/fix/sync_refiner_spares.txt"
built     = "build/eco/views/sync_refiner_spares.txt"
