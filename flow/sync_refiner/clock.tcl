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
# The clk tree starts at its north pin, so its trunk comes down the channel
# between banks 1 and 2; ring_clk gets its own small tree there too.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Bank clock pins
# --------------------------------------------------------------------------
# The tree builder clocks the banks 0.3 to 0.5 ns ahead of the registers,
# which sets the tree's skew. Each bank clock pin is therefore held back by
# buffers in front of it until it lies within a step of the registers' mean.
set register_sum 0.0
set register_count 0
set bank_pins {}
foreach pin [all_registers -edge_triggered -clock_pins -clock $scan_clock_main] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend bank_pins [sta::sta_to_db_pin $pin]
  } else {
    set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
    incr register_count
  }
}
if {[llength $bank_pins] != [dict size [bank_macros]] || $register_count == 0} {
  flow_fail "$scan_clock_main reaches [llength $bank_pins] bank clock pins and $register_count registers"
}
set register_mean [expr {$register_sum / $register_count}]

set pad_count 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set padded 0
  foreach iterm $bank_pins {
    set pin [sta::db_to_sta_pin $iterm]
    if {[get_property $pin arrival_max_rise] >= $register_mean - $clock_balance_step} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr pad_count
    insert_buffer -buffer_cell $clock_pad_buffer -load_pins [list $pin] -location [list [um $x] [um $y]] \
      -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count
    incr padded
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}
set earliest [tcl::mathfunc::min {*}[lmap iterm $bank_pins {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]]
puts [format "bank clock pins: %d pad buffers, registers' mean %.3f ns, earliest bank %.3f ns" \
        $pad_count $register_mean $earliest]
if {$earliest < $register_mean - $clock_balance_step} {
  flow_fail "a bank clock pin is still early after $clock_balance_rounds rounds"
}
detailed_placement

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
