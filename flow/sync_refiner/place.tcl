# ==========================================================================
# place.tcl - scan stitching and timing-driven placement
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
source [file join $flow_root flow kit_rules.tcl]
set_dont_use $dont_use

# --------------------------------------------------------------------------
# First placement, for the chain order
# --------------------------------------------------------------------------
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]

# --------------------------------------------------------------------------
# Timing-driven placement at the slow corner
# --------------------------------------------------------------------------
require_constrained
global_placement -timing_driven -skip_initial_place -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect
require_legal_placement
require_power_grid

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
set report [file join $build_dir place_timing.rpt]
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay max -through [get_pins -of_objects [get_cells -hierarchical *u_macro*]] -group_path_count 3 -digits 3 >> $report
report_design_area >> $report
puts [exec head -4 $report]

save_stage placed
write_verilog [file join $build_dir ${design}_placed.v]
