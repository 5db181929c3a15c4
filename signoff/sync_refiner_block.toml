# ==========================================================================
# sync_refiner_block.toml - what both speed grades judge alike
# ==========================================================================
# Included by sync_refiner.toml (115 MHz) and sync_refiner_130.toml (130 MHz),
# which differ only in their limits and in [vars] grade, the constraints file
# that holds the clk period. One layout, one set of views and one netlist.
# Modes, scan, port budgets and crossings are shared with a metal-only change.

include = "signoff/sync_refiner_common.toml"

# Made by make bench-design: rtl/ and the locked bench with the project's
# cases (tests/bench)
design   = "build/bench/design.json"
patience = 3

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------
# A trial or frozen layout is judged from its own folders with -D
[vars]
synth_dir = "build/synth"
final     = "build/final"

[files]
synth = "$synth_dir/sync_refiner.v"
def   = "$final/sync_refiner.def"
gds   = "$final/sync_refiner.gds"

# --------------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make views
# --------------------------------------------------------------------------
[[rebuilt]]
committed = "views/sync_refiner.lef"
built     = "build/views/sync_refiner.lef"

[[rebuilt]]
committed = "views/sync_refiner_*.lib"
built     = "build/views/sync_refiner_*.lib"

[[rebuilt]]
committed = "views/sync_refiner_spares.txt"
built     = "build/views/sync_refiner_spares.txt"
