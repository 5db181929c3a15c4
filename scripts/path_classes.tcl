# ==========================================================================
# path_classes.tcl - slack by path class and bank clock offsets
# ==========================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow sync_refiner setup.tcl]

set corner      [flow_env CLASSES_CORNER slow]
set def_file    [flow_env CLASSES_DEF ""]
set spef_dir    [flow_env CLASSES_SPEF_DIR ""]
set report_file [flow_env CLASSES_REPORT ""]
set slack_limit [flow_env CLASSES_SLACK_LIMIT 1.0]
set thin_limit  0.1
set target      [flow_env CLASSES_TARGET 0.35]

# --------------------------------------------------------------------------
# Corner, layout and parasitics
# --------------------------------------------------------------------------
switch $corner {
  slow    { set corner_libs $slow_libs ; set side max ; set prefix slow_ }
  fast    { set corner_libs $fast_libs ; set side min ; set prefix fast_ }
  default { flow_fail "CLASSES_CORNER must be slow or fast, not '$corner'" }
}
if {$def_file eq "" || ![file exists $def_file]} {
  flow_fail "layout '$def_file' not found"
}
set spef_files [glob -nocomplain -directory $spef_dir ${prefix}*.spef]
if {[llength $spef_files] != 1} {
  flow_fail "expected one ${prefix}*.spef in '$spef_dir', found [llength $spef_files]"
}
set spef_file [lindex $spef_files 0]

define_corners $corner
foreach liberty $corner_libs {
  read_liberty -corner $corner $liberty
}
read_physical_libraries
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef $spef_file
puts "constraints: $sdc_file"
puts "clk period: [get_property [get_clocks clk] period] ns"

# --------------------------------------------------------------------------
# Class of a path
# --------------------------------------------------------------------------
proc pin_instance {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc is_bank_pin {pin} {
  set inst [pin_instance $pin]
  return [expr {$inst ne "" && [string match *u_macro $inst]}]
}

proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set end_name [get_full_name $end]
  if {[is_bank_pin $start]} {
    return "bank read"
  }
  if {[is_bank_pin $end]} {
    return "into banks"
  }
  if {[string match */RESET_B $end_name]} {
    return "reset recovery"
  }
  if {[get_property $start is_port]} {
    return "from ports"
  }
  if {[get_property $end is_port]} {
    return "to ports"
  }
  set inst [pin_instance $end]
  if {[string match gen_lane* $inst]} {
    return "lanes"
  }
  if {[regexp {^(u_[a-z_]+)} $inst -> unit]} {
    return $unit
  }
  return "other"
}

# --------------------------------------------------------------------------
# Worst endpoints by class
# --------------------------------------------------------------------------
set path_ends [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 \
                 -slack_max $slack_limit -sort_by_slack]
set classes [dict create]
foreach path_end $path_ends {
  set class [path_class $path_end]
  set slack [get_property $path_end slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create worst $slack start [get_full_name [get_property $path_end startpoint]] \
                               end [get_full_name [get_property $path_end endpoint]] thin 0 failing 0 count 0]
  }
  dict with classes $class {
    incr count
    if {$slack < $thin_limit} { incr thin }
    if {$slack < 0} { incr failing }
  }
}

set lines {}
lappend lines "corner $corner, [expr {$side eq {max} ? {setup} : {hold}}], endpoints below $slack_limit ns: [llength $path_ends]"
lappend lines [format "%-16s %10s %8s %8s %8s  %s" class worst_ns "<$thin_limit" "<0" "<$slack_limit" "worst path"]
foreach class [lsort [dict keys $classes]] {
  dict with classes $class {
    lappend lines [format "%-16s %10.3f %8d %8d %8d  %s -> %s" $class $worst $thin $failing $count $start $end]
  }
}

# --------------------------------------------------------------------------
# Banks: read and write paths, then clock pins without derates
# --------------------------------------------------------------------------
set bank_lines {}
set bank_rows {}
dict for {bank inst} [bank_macros] {
  set name [$inst getName]
  set dout [get_pins $name/A_DOUT*]
  set clock_pin [get_pins $name/A_CLK]
  # A search frees the paths of the one before, so each is read at once
  set read_end [lindex [find_timing_paths -path_delay $side -through $dout -group_path_count 1] 0]
  set read_slack [get_property $read_end slack]
  set read_name [get_full_name [get_property $read_end endpoint]]
  set inputs {}
  foreach pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM*} {
    lappend inputs {*}[get_pins $name/$pattern]
  }
  set write_end [lindex [find_timing_paths -path_delay $side -to $inputs -group_path_count 1] 0]
  set write_slack [get_property $write_end slack]
  set registers [bank_read_registers $name]
  dict set bank_rows $bank [list $name $clock_pin $registers $read_slack $write_slack $read_name]
}

# Arrivals without derates, the nominal schedule
unset_timing_derate
foreach bank [lsort -integer [dict keys $bank_rows]] {
  lassign [dict get $bank_rows $bank] name clock_pin registers read_slack write_slack read_end
  set pin_arrival [get_property $clock_pin arrival_max_rise]
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [get_property $register arrival_max_rise]}]
  }
  set mean [expr {[llength $registers] ? $sum / [llength $registers] : 0.0}]
  set lead [expr {$mean - $pin_arrival}]
  # Launch moves earlier by the lead's change times the late derate
  set offset [expr {$lead + ($target - $read_slack) / 1.05}]
  lappend bank_lines [format "bank %d  pin %.3f  read registers %3d mean %.3f  lead %+.3f  read slack %+.3f  into bank %+.3f  offset for %+.2f: %.3f  (%s)" \
                        $bank $pin_arrival [llength $registers] $mean $lead $read_slack $write_slack $target \
                        [expr {$side eq {max} ? $offset : 0.0}] $read_end]
}

set output [open $report_file w]
puts $output [join $lines \n]
puts $output ""
puts $output "banks, $corner corner: arrivals without derates, slack with them"
puts $output [join $bank_lines \n]
close $output
puts [join $lines \n]
puts [join $bank_lines \n]
