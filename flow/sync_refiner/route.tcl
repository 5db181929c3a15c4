# ==========================================================================
# route.tcl - global and detailed routing with the clock layer rule
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage cts
source [file join $flow_root flow kit_rules.tcl]
set_dont_use $dont_use

# Shift paths keep their hold repair, as after the tree
unset_case_analysis [get_ports $scan_enable_port]

# --------------------------------------------------------------------------
# Clock trunks on Metal4 and Metal5
# --------------------------------------------------------------------------
# The -clock range covers only trunks that reach no register, and the router
# was seen to leave some of those on Metal2 and Metal3 too. Where the tool's
# hook can hold single nets to a range, every trunk gets it; without the hook
# a trunk that also reaches registers cannot hold the rule, so the flow stops.
set trunks [clock_trunk_nets [list $scan_clock_main $scan_clock_ring]]
set mixed_trunks {}
foreach net $trunks {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match -nocase *CLK* [[$iterm getMTerm] getName]]
        && [clock_stage_output [$iterm getInst]] eq ""} {
      lappend mixed_trunks $net
      break
    }
  }
}
if {[info procs route_net_layers] ne ""} {
  route_net_layers $trunks $clock_layers
} elseif {[llength $mixed_trunks] > 0} {
  flow_fail "[llength $mixed_trunks] clock trunks reach registers too, and no hook limits their layers"
}
puts "rule 1: [llength $trunks] trunks, [llength $mixed_trunks] of them reaching registers too, on $clock_layers"

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
# Crowding on Metal2 slows the detailed router most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 50 -congestion_report_file [file join $build_dir congestion.rpt]

estimate_parasitics -global_routing
repair_design
tighten_bank_hold
time_reset_removal
time_scan_enable_hold
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental

repair_antennas

# A diode on a trunk is reached by low metal from wherever it was placed, so
# trunks get none; their long wire lies on the top layers anyway
foreach net $trunks {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      odb::dbInst_destroy $inst
    }
  }
}
detailed_placement
global_connect

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# Trunks are routed alone between Metal4 and Metal5, while every other net
# is held as special so that the router leaves it; wire into pins may still
# go below Metal4. All nets are then routed on the signal layers, and the
# trunks stay unless they must make way. Lowering the top layer while other
# nets are free would route anew every net with wire above it.
set signal_bottom [lindex [split $signal_layers -] 0]
set signal_top    [lindex [split $signal_layers -] 1]
set clock_bottom  [lindex [split $clock_layers -] 0]
set clock_top     [lindex [split $clock_layers -] 1]

proc route_trunks_alone {trunks bottom top} {
  set trunk_names [dict create]
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {[$net isSpecial] || $type eq "POWER" || $type eq "GROUND" || [dict exists $trunk_names [$net getName]]} {
      continue
    }
    $net setSpecial
    lappend held $net
  }
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top
  foreach net $held {
    $net clearSpecial
  }
}

# Where the tool's hook names them, trunks give way last in the full route
set trunk_route_options {}
if {[info procs route_keep_nets] ne ""} {
  set trunk_route_options [route_keep_nets $trunks]
}

route_trunks_alone $trunks $clock_bottom $clock_top
detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
  -output_drc [file join $build_dir route_drc.rpt] {*}$trunk_route_options

# Trunks that had to make way are routed again in their own layers
for {set round 1} {$round <= $trunk_rounds} {incr round} {
  set offenders {}
  foreach net $trunks {
    if {[trunk_wire_off_layers $net $pin_access_reach $pin_access_length] > 0} {
      lappend offenders $net
    }
  }
  puts "rule 1, round $round: [llength $offenders] trunks with wire off $clock_layers"
  if {[llength $offenders] == 0} {
    break
  }
  foreach net $offenders {
    odb::dbWire_destroy [$net getWire]
  }
  route_trunks_alone $trunks $clock_bottom $clock_top
  detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
    -output_drc [file join $build_dir route_drc.rpt] {*}$trunk_route_options
}

# A trunk routed again alone can break the antenna rule at a sink buffer.
# A diode is then placed beside each such pin, where its wire counts as pin
# access, and the trunk rule is checked once more.
set antenna_report [file join $build_dir antenna_trunks.rpt]
set antenna_nets [check_antennas -report_file $antenna_report]
puts "antennas after the trunk rounds: $antenna_nets nets"
if {$antenna_nets > 0} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set diode_count 0
  set pin ""
  foreach line [split [read [set listing [open $antenna_report]]] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $pin ne ""} {
      set iterm [$block findITerm $pin]
      set diode [odb::dbInst_create $block $diode_master "antenna_diode_$diode_count"]
      [$diode findITerm A] connect [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diode_count
      set pin ""
    }
  }
  close $listing
  puts "antennas: $diode_count diodes placed beside trunk sinks"
  detailed_placement
  global_connect
  detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
    -output_drc [file join $build_dir route_drc.rpt] {*}$trunk_route_options
  set offenders 0
  foreach net $trunks {
    if {[trunk_wire_off_layers $net $pin_access_reach $pin_access_length] > 0} {
      incr offenders
    }
  }
  if {$offenders > 0} {
    flow_fail "$offenders trunks left $clock_layers after the antenna repair"
  }
}

require_legal_placement
require_power_grid
require_spares_intact
check_antennas

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
set report [file join $build_dir route_timing.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
report_design_area >> $report
puts [exec head -3 $report]

save_stage routed
write_verilog [file join $build_dir ${design}_routed.v]
