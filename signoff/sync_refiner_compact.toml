# ==========================================================================
# sync_refiner_compact.toml - sign-off of the compact derivative at 115 MHz
# ==========================================================================
# The specification's limits of the derivative, then the modes, scan, port
# budgets and crossings that every layout of the level shares. Its own
# layout, netlist and views, from the same RTL.

include = ["signoff/sync_refiner_compact.limits.toml", "signoff/sync_refiner_common.toml"]

# Made by make bench-design: rtl/ and the locked bench with the project's
# cases (tests/bench)
design   = "build/bench/design.json"
patience = 3

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------
[vars]
grade     = "115"          # constraints/sync_refiner_grade_115.sdc: the clk period
synth_dir = "build/synth"
final     = "build/compact/final"

[files]
synth = "$synth_dir/sync_refiner.v"
def   = "$final/sync_refiner.def"
gds   = "$final/sync_refiner.gds"

# --------------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make views CONFIG=sync_refiner_compact
# --------------------------------------------------------------------------
[[rebuilt]]
committed = "views/compact/sync_refiner.lef"
built     = "build/compact/views/sync_refiner.lef"

[[rebuilt]]
committed = "views/compact/sync_refiner_*.lib"
built     = "build/compact/views/sync_refiner_*.lib"

[[rebuilt]]
committed = "views/compact/sync_refiner_spares.txt"
built     = "build/compact/views/sync_refiner_spares.txt"
