# ==========================================================================
# clock_groups.tcl - clock insertion delay and skew by sink group
# ==========================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow sync_refiner setup.tcl]

set corner      [flow_env CLOCK_CORNER slow]
set report_file $::env(CLOCK_REPORT)

# --------------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------------
set typical_libs [list \
  [file join $platform_dir lib sg13g2_stdcell_typ_1p20V_25C.lib] \
  [file join $sram_dir lib ${sram_master}_typ_1p20V_25C.lib]]
switch $corner {
  slow    { set corner_libs $slow_libs }
  fast    { set corner_libs $fast_libs }
  typical { set corner_libs $typical_libs }
  default { flow_fail "unknown corner $corner" }
}
define_corners $corner
foreach liberty $corner_libs {
  read_liberty -corner $corner $liberty
}

# --------------------------------------------------------------------------
# Layout, constraints and parasitics
# --------------------------------------------------------------------------
read_physical_libraries
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_constraints $sdc_file
source $rc_script

# The figures describe the tree itself, so the derates are taken off
unset_timing_derate

set spef_dir [flow_env CLOCK_SPEF_DIR ""]
set prefix   [dict get {slow slow_ fast fast_ typical typ_} $corner]
# A layout without wires, such as the clock tree stage's, is estimated
# from placement
if {[flow_env CLOCK_ESTIMATE 0]} {
  estimate_parasitics -placement
  set spef_file "placement estimate"
} elseif {$spef_dir ne ""} {
  set spef_files [glob -nocomplain [file join $spef_dir ${prefix}*.spef]]
  if {[llength $spef_files] != 1} {
    flow_fail "expected one ${prefix}*.spef in $spef_dir, found [llength $spef_files]"
  }
  set spef_file [lindex $spef_files 0]
} else {
  extract_parasitics -ext_model_file [file join $platform_dir IHP_rcx_patterns.rules]
  set spef_file [file join [file dirname $report_file] ${prefix}groups.spef]
  write_spef $spef_file
}
if {![flow_env CLOCK_ESTIMATE 0]} {
  read_spef $spef_file
}

# --------------------------------------------------------------------------
# Branch of every sink
# --------------------------------------------------------------------------
# The clock stages from the port down to a sink, root first, each as
# {instance input output}; cached by net, since sinks share their branches.
set branch_of_net [dict create]

proc stage_input {inst} {
  set gate_clock [$inst findITerm CLK]
  if {$gate_clock ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
    return $gate_clock
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_branch {net} {
  global branch_of_net
  set name [$net getName]
  if {[dict exists $branch_of_net $name]} {
    return [dict get $branch_of_net $name]
  }
  set branch {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [clock_stage_output $inst]
    set input [stage_input $inst]
    if {$output eq "" || $input eq "" || [$input getNet] eq "NULL"} {
      flow_fail "clock net $name is driven by [$inst getName], which is no clock stage"
    }
    set branch [concat [net_branch [$input getNet]] [list [list $inst $input $output]]]
    break
  }
  dict set branch_of_net $name $branch
  return $branch
}

proc arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    flow_fail "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# --------------------------------------------------------------------------
# Sinks by group
# --------------------------------------------------------------------------
set bank_group [dict create]
dict for {bank inst} [bank_macros] {
  dict set bank_group [$inst getName] "SRAM, [dict get $bank_strip $bank] strip"
}

set group_names {
  "clk, every sink" "SRAM, north strip" "SRAM, south strip" "SRAM, west strip"
  "gated registers" "ungated registers" "ring_clk, every sink"
}
set members [dict create]
foreach group $group_names {
  dict set members $group {}
}
set gate_inputs [dict create]
set sink_records {}

foreach clock {clk ring_clk} {
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set time [arrival $iterm]
    set branch [net_branch [$iterm getNet]]
    dict lappend members "$clock, every sink" $time
    if {$clock eq "clk"} {
      lappend sink_records [list $time $iterm $branch]
    }
    set gated 0
    foreach stage $branch {
      lassign $stage stage_inst stage_input
      if {[$stage_inst findITerm GCLK] ne "NULL"} {
        set gated 1
        dict set gate_inputs [$stage_inst getName] [list $clock [arrival $stage_input]]
      }
    }
    if {$clock ne "clk"} {
      continue
    }
    if {[dict exists $bank_group [$inst getName]]} {
      dict lappend members [dict get $bank_group [$inst getName]] $time
    } elseif {$gated} {
      dict lappend members "gated registers" $time
    } else {
      dict lappend members "ungated registers" $time
    }
  }
}

# Every strip must hold its banks
foreach group [dict keys $members] {
  if {[llength [dict get $members $group]] == 0} {
    flow_fail "no clock sinks in group '$group'"
  }
}
set expected [dict create]
dict for {bank strip} $bank_strip {
  dict incr expected "SRAM, $strip strip"
}
dict for {group count} $expected {
  if {[llength [dict get $members $group]] != $count} {
    flow_fail "$group has [llength [dict get $members $group]] clock pins on clk, expected $count"
  }
}

set clk_gate_times {}
set ring_gate_times {}
dict for {name entry} $gate_inputs {
  lassign $entry clock time
  if {$clock eq "clk"} {
    lappend clk_gate_times $time
  } else {
    lappend ring_gate_times $time
  }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
proc figures {times} {
  set sorted [lsort -real $times]
  set sum 0.0
  foreach time $sorted {
    set sum [expr {$sum + $time}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $sorted] $low [expr {$sum / [llength $sorted]}] $high [expr {$high - $low}]]
}

proc stage_lines {branch sink time} {
  set lines {}
  set level 0
  foreach stage $branch {
    lassign $stage inst input output
    incr level
    lassign [$inst getLocation] x y
    lappend lines [format "  %2d %-44s %-15s (%8.2f, %8.2f) %7.3f" $level [$inst getName] \
                     [[$inst getMaster] getName] [um $x] [um $y] [arrival $output]]
  }
  lappend lines [format "  %2s %-44s %-15s %20s %7.3f" "" [get_full_name [sta::db_to_sta_pin $sink]] sink "" $time]
  return $lines
}

set lines {}
lappend lines "corner $corner, parasitics [file tail $spef_file], layout [file tail $::env(CLOCK_DEF)], no derates"
lappend lines ""
lappend lines [format "%-22s %6s %9s %9s %9s %9s" group sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
foreach group $group_names {
  lassign [figures [dict get $members $group]] count low mean high spread
  lappend lines [format "%-22s %6d %9.3f %9.3f %9.3f %9.3f" $group $count $low $mean $high $spread]
}
foreach {label times} [list "clk gate inputs" $clk_gate_times "ring_clk gate inputs" $ring_gate_times] {
  if {[llength $times] > 0} {
    lassign [figures $times] count low mean high spread
    lappend lines [format "%-22s %6d %9.3f %9.3f %9.3f %9.3f" $label $count $low $mean $high $spread]
  }
}

# Worst pair of the clk tree, and where their branches part
set sorted_sinks [lsort -real -index 0 $sink_records]
lassign [lindex $sorted_sinks 0] early_time early_sink early_branch
lassign [lindex $sorted_sinks end] late_time late_sink late_branch
set shared 0
foreach early_stage $early_branch late_stage $late_branch {
  if {$early_stage eq "" || $late_stage eq "" || [lindex $early_stage 0] ne [lindex $late_stage 0]} {
    break
  }
  incr shared
}
lappend lines ""
lappend lines [format "worst clk skew %.3f ns, stage, cell, location (um) and arrival at its output (ns)" \
                 [expr {$late_time - $early_time}]]
lappend lines "earliest sink, [llength $early_branch] stages"
lappend lines {*}[stage_lines $early_branch $early_sink $early_time]
lappend lines "latest sink, [llength $late_branch] stages"
lappend lines {*}[stage_lines $late_branch $late_sink $late_time]
if {$shared > 0} {
  lappend lines "the branches part after stage $shared, [[lindex $early_branch [expr {$shared - 1}] 0] getName]"
} else {
  lappend lines "the branches part at the port"
}

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
