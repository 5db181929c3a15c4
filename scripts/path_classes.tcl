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

# The spare cells of the layout, or of another layout while this one has none
set spare_file [flow_env CLASSES_SPARES [file join [file dirname $def_file] spare_cells.txt]]
set spare_entries [read_spare_list $spare_file]
if {[llength $spare_entries] == 0} {
  flow_fail "spare-cell list $spare_file is empty"
}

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
# Spare reach
# --------------------------------------------------------------------------
# Cost of one spare gate put into a net d um away: the old driver takes
# d of wire and the spare's input, and the spare drives d of wire back to
# the old load. Both gates are of drive 1, the old load is one NAND2
# input, and the old driver's input slew is the one that it gives that
# load. Delays are the worse edge of each arc from the slow Liberty, wires
# are Elmore delays, and the constraints' late derates apply.
proc liberty_arc {text cell from} {
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    flow_fail "no cell $cell in the slow Liberty"
  }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  foreach group [lrange [split [string map [list "timing () \{" \x01] $body] \x01] 1 end] {
    if {![regexp {^\s*related_pin : "([^"]+)";} $group -> related] || $related ne $from} {
      continue
    }
    set arc [dict create]
    set pattern {KIND \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);}
    foreach kind {cell_rise cell_fall rise_transition fall_transition} {
      if {![regexp [string map [list KIND $kind] $pattern] $group -> index_1 index_2 values]} {
        flow_fail "$cell $from: no $kind table"
      }
      set rows {}
      foreach row [regexp -all -inline {"[^"]*"} $values] {
        lappend rows [split [string map {\" "" " " ""} $row] ,]
      }
      dict set arc $kind [list [split [string map {" " ""} $index_1] ,] [split [string map {" " ""} $index_2] ,] $rows]
    }
    return $arc
  }
  flow_fail "$cell: no timing arc from $from"
}

# Bilinear in the table, linear beyond its edges
proc table_value {table slew load} {
  lassign $table index_1 index_2 rows
  set position {}
  foreach axis [list $index_1 $index_2] value [list $slew $load] {
    set i 0
    while {$i < [llength $axis] - 2 && $value > [lindex $axis [expr {$i + 1}]]} {
      incr i
    }
    set low [lindex $axis $i]
    set high [lindex $axis [expr {$i + 1}]]
    lappend position $i [expr {($value - $low) / ($high - $low)}]
  }
  lassign $position i u j v
  set a [lindex $rows $i $j]
  set b [lindex $rows $i [expr {$j + 1}]]
  set c [lindex $rows [expr {$i + 1}] $j]
  set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  return [expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}]
}

proc arc_delay {arc slew load} {
  return [expr {max([table_value [dict get $arc cell_rise] $slew $load], [table_value [dict get $arc cell_fall] $slew $load])}]
}

proc arc_slew {arc slew load} {
  return [expr {max([table_value [dict get $arc rise_transition] $slew $load], [table_value [dict get $arc fall_transition] $slew $load])}]
}

proc spare_cost {spare distance} {
  lassign $spare arc input
  set wire_cap [expr {$::wire_capacitance * $distance}]
  set wire_res [expr {$::wire_resistance * $distance}]
  set driver_load [expr {$wire_cap + $input}]
  set driver_change [expr {[arc_delay $::driver_arc $::driver_slew $driver_load] - [arc_delay $::driver_arc $::driver_slew $::old_load]}]
  set spare_delay [arc_delay $arc [arc_slew $::driver_arc $::driver_slew $driver_load] [expr {$wire_cap + $::old_load}]]
  set wires [expr {$wire_res * ($wire_cap / 2 + $input) + $wire_res * ($wire_cap / 2 + $::old_load)}]
  return [expr {$::cell_derate * ($driver_change + $spare_delay) + $::net_derate * $wires}]
}

# Largest distance in um that a slack allows, from costs in steps of 1 um
proc reach {gate slack} {
  set table [dict get $::costs $gate]
  if {$slack < [lindex $table 0]} {
    return "none"
  }
  set distance 0
  while {$distance < [llength $table] - 1 && [lindex $table [expr {$distance + 1}]] <= $slack} {
    incr distance
  }
  return [expr {$distance == [llength $table] - 1 ? ">$distance" : $distance}]
}

# Late derates from the constraints, wire RC as the flow sets it
set cell_derate ""
set net_derate ""
foreach sdc $sdc_file {
  set stream [open $sdc]
  foreach line [split [read $stream] \n] {
    regexp {^\s*set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)} $line -> cell_derate
    regexp {^\s*set_timing_derate\s+-late\s+-net_delay\s+([0-9.]+)} $line -> net_derate
  }
  close $stream
}
if {$cell_derate eq "" || $net_derate eq ""} {
  flow_fail "no late cell and net derates in $sdc_file"
}
set stream [open $rc_script]
set rc_text [read $stream]
close $stream
if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $rc_text -> wire_resistance wire_capacitance]} {
  flow_fail "no signal wire RC in $rc_script"
}

set spare_gates {mux sg13g2_mux2_1 A0 nand sg13g2_nand2_1 A}
set reach_lines {}
if {$corner ne "slow"} {
  lappend reach_lines "spare reach: a setup figure, in the slow corner's report ([llength $spare_entries] spares in [file tail $spare_file])"
} else {
  set stream [open [lindex $slow_libs 0]]
  set liberty [read $stream]
  close $stream
  set driver_arc [liberty_arc $liberty sg13g2_nand2_1 A]
  set old_load [get_property [lindex [get_lib_pins */sg13g2_nand2_1/A] 0] capacitance]
  set driver_slew 0.1
  for {set round 0} {$round < 5} {incr round} {
    set driver_slew [arc_slew $driver_arc $driver_slew $old_load]
  }
  set spares [dict create]
  foreach {gate cell pin} $spare_gates {
    dict set spares $gate [list [liberty_arc $liberty $cell $pin] \
                             [get_property [lindex [get_lib_pins */$cell/$pin] 0] capacitance]]
  }

  # Cost in steps of 1 um, and the reach that a slack allows
  set reach_limit 2000
  set costs [dict create]
  dict for {gate spare} $spares {
    set table {}
    for {set distance 0} {$distance <= $reach_limit} {incr distance} {
      lappend table [spare_cost $spare $distance]
    }
    dict set costs $gate $table
  }

  lappend reach_lines [format "spare reach, slow corner: wire %.3f ohm/um %.4f fF/um, late derate cell %s net %s, old driver sg13g2_nand2_1 at %.3f ns slew into %.4f pF" \
                         [expr {$wire_resistance * 1000}] [expr {$wire_capacitance * 1000}] $cell_derate $net_derate $driver_slew $old_load]
  lappend reach_lines [format "%-16s %8s %8s %8s %8s" "cost ns at" 0 30 100 200]
  foreach {gate cell pin} $spare_gates {
    set table [dict get $costs $gate]
    lappend reach_lines [format "%-16s %8.3f %8.3f %8.3f %8.3f" $cell [lindex $table 0] [lindex $table 30] [lindex $table 100] [lindex $table 200]]
  }

  # Spare gates by kind, bank groups apart. A listed spare that the layout
  # holds is taken where the layout has it, others where the list has them.
  set block [ord::get_db_block]
  set spare_sites [dict create]
  set from_layout 0
  foreach entry $spare_entries {
    lassign $entry name master cluster x y orient
    foreach {gate cell pin} $spare_gates {
      if {$master ne $cell} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        set box [$inst getBBox]
        set x [um [$box xMin]]
        set y [um [$box yMin]]
        incr from_layout
      }
      set size [[ord::get_db] findMaster $master]
      set place [expr {[string match bank* $cluster] ? "bank" : "grid"}]
      dict lappend spare_sites $gate,$place [expr {$x + [um [$size getWidth]] / 2.0}] [expr {$y + [um [$size getHeight]] / 2.0}]
    }
  }
  foreach {gate cell pin} $spare_gates {
    if {![dict exists $spare_sites $gate,grid]} {
      flow_fail "no $cell in the clusters of $spare_file"
    }
  }

  # Every endpoint below the slack limit against its nearest usable spare
  set measured [dict create]
  foreach path_end $path_ends {
    set class [path_class $path_end]
    set slack [get_property $path_end slack]
    set end [get_property $path_end endpoint]
    set end_name [get_full_name $end]
    if {[get_property $end is_port]} {
      set pin [$block findBTerm $end_name]
    } else {
      set pin [lindex [sta::sta_to_db_pin $end] 0]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      flow_fail "endpoint $end_name is not in the layout"
    }
    set box [$pin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set places [expr {$class eq "bank read" ? {grid bank} : {grid}}]
    set excess ""
    set usable [dict create]
    foreach {gate cell pin} $spare_gates {
      set nearest ""
      foreach place $places {
        if {![dict exists $spare_sites $gate,$place]} {
          continue
        }
        foreach {sx sy} [dict get $spare_sites $gate,$place] {
          set distance [expr {abs($x - $sx) + abs($y - $sy)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
      set step [expr {min(int(ceil($nearest)), $reach_limit)}]
      set over [expr {[lindex [dict get $costs $gate] $step] - $slack}]
      dict set usable $gate [expr {$over <= 0}]
      if {$excess eq "" || $over < [lindex $excess 0]} {
        set excess [list $over $gate $nearest]
      }
    }
    if {![dict exists $measured $class]} {
      dict set measured $class [dict create count 0 mux 0 nand 0 either 0 worst ""]
    }
    dict with measured $class {
      incr count
      incr mux [dict get $usable mux]
      incr nand [dict get $usable nand]
      incr either [expr {[lindex $excess 0] <= 0}]
      if {$worst eq "" || [lindex $excess 0] > [lindex $worst 0]} {
        set worst [concat $excess [list $slack $end_name]]
      }
    }
  }

  lappend reach_lines ""
  set placed_gates [expr {[llength [join [dict values $spare_sites]]] / 2}]
  lappend reach_lines "spare gates: $placed_gates MUX2 and NAND2 from [file tail $spare_file], $from_layout of them at their place in the layout"
  lappend reach_lines "reach in um at the worst slack, and endpoints below $slack_limit ns with a spare within the reach of their own slack"
  lappend reach_lines [format "%-16s %9s %10s %10s %6s %8s %8s %8s  %s" class worst_ns reach_mux2 reach_nand2 "<$slack_limit" mux2 nand2 either "worst case"]
  foreach class [lsort [dict keys $classes]] {
    set slack [dict get $classes $class worst]
    dict with measured $class {
      lassign $worst over gate distance end_slack end_name
      lappend reach_lines [format "%-16s %9.3f %10s %10s %6d %8d %8d %8d  %s" $class $slack \
                             [reach mux $slack] [reach nand $slack] $count $mux $nand $either \
                             [format "%s at %+.3f ns, nearest %s %.0f um, %+.3f ns over" $end_name $end_slack $gate $distance $over]]
    }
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
if {[llength $reach_lines] > 0} {
  puts $output ""
  puts $output [join $reach_lines \n]
}
close $output
puts [join $lines \n]
puts [join $bank_lines \n]
puts [join $reach_lines \n]
