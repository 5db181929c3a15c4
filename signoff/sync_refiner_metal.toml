# ==========================================================================
# sync_refiner_metal.toml - metal-only change on a released layout
# ==========================================================================
# Included, after the grade's limits, by each grade's configuration of a
# metal revision. The revised RTL and its netlist are built by make
# eco-design and eco-synth, the layout by make eco-layout on the released
# final layout, which it must leave unchanged but for the used spares.

include = "signoff/sync_refiner_common.toml"

design   = "build/eco/design.json"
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
# Released base layers
# --------------------------------------------------------------------------
# The start is the released final layout, rebuilt by its own flow and
# checked against the release's checksum before the change is made
[frozen]
start  = "$start/sync_refiner.def"
keep   = ["base_layers", "pins", "ports", "outline"]
reason = "a metal-only change through the spare cells"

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
