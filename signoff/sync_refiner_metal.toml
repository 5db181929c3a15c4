# ==========================================================================
# sync_refiner_metal.toml - metal-only change on a released layout
# ==========================================================================
# Included, after the die's limits, by each configuration of a metal
# revision, which sets its grade, its layout ($final), its start ($start)
# and its views. The revised RTL and its netlist are built by make
# eco-design and eco-synth, the layout by make eco-layout on the released
# final layout, which it must leave unchanged but for the used spares.

include = "signoff/sync_refiner_common.toml"

design   = "build/eco/design.json"
patience = 3

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------
[files]
synth = "build/eco/synth/sync_refiner.v"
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

# No cell added, removed, resized or moved: the die's locked limits

[[goal]]
figure = "nets_rerouted"
