# ==========================================================================
# clock_report.tcl - clock insertion delay and skew at one corner
# ==========================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow sync_refiner setup.tcl]

set corner        [flow_env CLOCK_CORNER slow]
set max_insertion [flow_env CLOCK_MAX_INSERTION 2.7]
set max_skew      [flow_env CLOCK_MAX_SKEW 0.6]
set report_file   $::env(CLOCK_REPORT)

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

# The figures describe the tree itself, so the derates of the constraints
# are taken off; the timing checks apply them.
unset_timing_derate

# The sign-off run's parasitics of the corner are read where a folder of
# them is given, else the layout is extracted with the platform's rules
# at nominal RC
set spef_dir [flow_env CLOCK_SPEF_DIR ""]
set prefix   [dict get {slow slow_ fast fast_ typical typ_} $corner]
if {$spef_dir ne ""} {
  set spef_files [glob -nocomplain [file join $spef_dir ${prefix}*.spef]]
  if {[llength $spef_files] != 1} {
    flow_fail "expected one ${prefix}*.spef in $spef_dir, found [llength $spef_files]"
  }
  set spef_file [lindex $spef_files 0]
} else {
  extract_parasitics -ext_model_file [file join $platform_dir IHP_rcx_patterns.rules]
  set spef_file [file join [file dirname $report_file] ${prefix}extracted.spef]
  write_spef $spef_file
}
read_spef $spef_file

# --------------------------------------------------------------------------
# Arrival at every sink
# --------------------------------------------------------------------------
# Returns {count earliest earliest_pin latest latest_pin}
proc sink_figures {pins} {
  set earliest 1e9
  set latest -1e9
  set earliest_pin ""
  set latest_pin ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      flow_fail "no clock arrival at [get_full_name $pin]"
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  return [list [llength $pins] $earliest $earliest_pin $latest $latest_pin]
}

set sram_count [dict size [bank_macros]]
set results {}
foreach clock {clk ring_clk} {
  set sinks [all_registers -edge_triggered -clock_pins -clock $clock]
  set sram_sinks [llength [lsearch -all [lmap pin $sinks {get_full_name $pin}] */A_CLK]]
  lassign [sink_figures $sinks] count earliest earliest_pin latest latest_pin
  lappend results [list $clock $count $sram_sinks $earliest $earliest_pin $latest $latest_pin]
}

# Lead of each bank clock pin over the mean of its read registers, beside
# the skew, for information
set bank_leads {}
dict for {bank inst} [bank_macros] {
  set name [$inst getName]
  set registers [bank_read_registers $name]
  if {[llength $registers] == 0} {
    flow_fail "bank $bank: no read registers found"
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [get_property $register arrival_max_rise]}]
  }
  set pin_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  lappend bank_leads [list $bank $pin_arrival [expr {$sum / [llength $registers]}]]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set failures {}
set report [open $report_file w]
puts $report "corner $corner, parasitics [file tail $spef_file], layout [file tail $::env(CLOCK_DEF)]"
puts $report [format "%-9s %6s %5s %9s %9s %9s  %-s" clock sinks srams "min (ns)" "max (ns)" "skew (ns)" verdict]
foreach result $results {
  lassign $result clock count sram_sinks earliest earliest_pin latest latest_pin
  set skew [expr {$latest - $earliest}]
  set verdict "for information"
  if {$clock eq "clk"} {
    set verdict PASS
    if {$earliest <= 0.0} {
      lappend failures "clk has no tree delay, so it is not propagated"
    }
    if {$sram_sinks != $sram_count} {
      lappend failures "clk reaches $sram_sinks of $sram_count SRAM clock pins"
    }
    if {$latest > $max_insertion} {
      lappend failures [format "clk insertion %.3f ns over %.3f ns" $latest $max_insertion]
    }
    if {$skew > $max_skew} {
      lappend failures [format "clk skew %.3f ns over %.3f ns" $skew $max_skew]
    }
    if {[llength $failures] > 0} {
      set verdict FAIL
    }
  }
  puts $report [format "%-9s %6d %5d %9.3f %9.3f %9.3f  %s" \
                  $clock $count $sram_sinks $earliest $latest $skew $verdict]
  puts $report "          earliest $earliest_pin"
  puts $report "          latest   $latest_pin"
}
puts $report "bank clock pins against their read registers, for information"
foreach lead [lsort -integer -index 0 $bank_leads] {
  lassign $lead bank pin_arrival register_mean
  puts $report [format "          bank %d  pin %.3f  read registers %.3f  lead %.3f" \
                  $bank $pin_arrival $register_mean [expr {$register_mean - $pin_arrival}]]
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

set report [open $report_file r]
puts [read $report]
close $report
if {[llength $failures] > 0} {
  flow_fail "clock limits broken at corner $corner"
}
