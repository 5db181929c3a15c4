# ==========================================================================
# setup.tcl - settings of the compact derivative
# ==========================================================================
# Read by flow/sync_refiner/setup.tcl over the block's own settings, so
# only what differs stands here

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# 364 rows of 4,013 sites, the die nearest 1.4:1 under 80% of release 2.0's
# die; the floorplan document derives it. The same netlist starts at about
# 64.8% here, so the stage's bound is the derivative's own.
set die_width          1947.36
set die_height         1391.04
set start_utilization  0.648

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density      0.68

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# Clusters on every other corner of a 10 by 6 grid keep every row within
# about 190 um of one on the smaller band, with 40 clusters in place of 50
set spare_grid_columns  10
set spare_grid_rows     6
set spare_grid_lattice  diamond
set spare_lattice_inset {20.0 24.0}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# The scan enable is static in capture and shifts at 25 MHz, so its leaf
# buffers, eight scan cells each, are the smallest
set scan_enable_leaf_buffer sg13g2_buf_1
