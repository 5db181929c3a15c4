# ==========================================================================
# sync_refiner_eco_block.toml - the metal revision, judged in both grades
# ==========================================================================
# Included by sync_refiner_eco.toml (115 MHz) and sync_refiner_eco_130.toml
# (130 MHz). The revised RTL, its netlist and the layout changed in metal
# alone on release 1.2's base layers; modes, scan, port budgets and
# crossings are those of release 1.2.

include = "signoff/sync_refiner_common.toml"

design   = "eco/design.json"
patience = 3

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------
[vars]
synth_dir = "build/eco/synth"
final     = "build/eco/final"
start     = "build/final"

[files]
synth = "$synth_dir/sync_refiner.v"
def   = "$final/sync_refiner.def"
gds   = "$final/sync_refiner.gds"

# --------------------------------------------------------------------------
# Release 1.2's base layers
# --------------------------------------------------------------------------
# The start is release 1.2's final layout, rebuilt by its own flow and
# checked against the release's checksum before the change is made
[frozen]
start  = "$start/sync_refiner.def"
keep   = ["base_layers", "pins", "ports", "outline"]
reason = "a metal-only change through the spare cells of release 1.2"

[[goal]]
figure = "cells_added"
min    = 0
max    = 0

[[goal]]
figure = "cells_removed"
min    = 0
max    = 0

[[goal]]
figure = "cells_resized"
min    = 0
max    = 0

[[goal]]
figure = "cells_moved"
min    = 0
max    = 0

[[goal]]
figure = "nets_rerouted"

# --------------------------------------------------------------------------
# Hand-off views of the revision, committed and rebuilt by make eco-views
# --------------------------------------------------------------------------
[[rebuilt]]
committed = "eco/views/sync_refiner.lef"
built     = "build/eco/views/sync_refiner.lef"

[[rebuilt]]
committed = "eco/views/sync_refiner_*.lib"
built     = "build/eco/views/sync_refiner_*.lib"

[[rebuilt]]
committed = "eco/views/sync_refiner_spares.txt"
built     = "build/eco/views/sync_refiner_spares.txt"
