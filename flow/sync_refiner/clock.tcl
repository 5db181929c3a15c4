# ==========================================================================
# clock.tcl - clock trees, then setup and hold repair
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage placed
source [file join $flow_root flow kit_rules.tcl]
set_dont_use $dont_use

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------
# The top of the clk tree is built from the floorplan, with trees below
# its taps; ring_clk gets its own small tree from its pin.
source [file join $flow_root flow sync_refiner clock_top.tcl]

# Port budgets follow the tree, so the constraints are read again with it
set ::clock_tree_built 1
read_constraints $sdc_file

# The functional constraints hold the scan enable low, which hides every
# shift path from hold repair; it is freed here so that the chains get it.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
repair_design
tighten_bank_hold
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_connect
require_legal_placement
require_power_grid

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
set report [file join $build_dir cts_timing.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_latency >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_design_area >> $report
puts [exec head -3 $report]

save_stage cts
