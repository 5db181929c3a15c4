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
# Port buffers
# --------------------------------------------------------------------------
# buffer_ports leaves out inputs under case analysis (scan_mode, scan_en),
# so every port that still meets a cell other than a buffer gets one here
buffer_ports -buffer_cell $port_buffer

proc port_meets_logic {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      return 1
    }
  }
  return 0
}

set port_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {$name in [list $scan_clock_main $scan_clock_ring] || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[port_meets_logic $bterm]} {
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $name]] \
        -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] \
        -buffer_name port_buffer -net_name port_net
    }
    incr port_count
  }
}
puts "port buffers: $port_count ports buffered by hand"

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
source [file join [file dirname [info script]] spares.tcl]
spare_build
require_constrained_but_spares

# --------------------------------------------------------------------------
# Timing-driven placement at the slow corner
# --------------------------------------------------------------------------
global_placement -timing_driven -skip_initial_place -density $place_density

# A bank's read registers belong in a row under the macro's output pins,
# where the bank's gate-only spare groups stand and where the clock stage's
# lead offsets assume them. A register that placement or repair drew more
# than read_row_reach from its place in that row, under its own output pin,
# goes back there; repair may have put a buffer between pin and register.
proc read_registers_to_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {gen_bank\\?\[(\d+)\\?\]\.u_bank\.read_data\\?\[\d+\\?\]} [$inst getName] -> bank]} {
      continue
    }
    set pin_x ""
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $pin_x eq "" && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        if {[[[$driver getInst] getMaster] isBlock]} {
          lassign [$driver getAvgXY] found pin_x pin_y
        } elseif {[[$driver getInst] findITerm A] ne "NULL" && [llength [[$driver getInst] getITerms]] <= 5} {
          set next [[[$driver getInst] findITerm A] getNet]
        }
      }
      set net $next
    }
    lassign [$inst getLocation] x y
    dict lappend rows $bank [list $inst $x $y $pin_x]
  }
  set moved 0
  dict for {bank registers} $rows {
    set ys [lsort -integer [lmap register $registers {lindex $register 2}]]
    set row_y [lindex $ys [expr {[llength $ys] / 2}]]
    foreach register $registers {
      lassign $register inst x y pin_x
      if {$pin_x ne "" && abs($x - $pin_x) + abs($y - $row_y) > [dbu $::read_row_reach]} {
        $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $row_y
        incr moved
      }
    }
  }
  puts "read registers moved back to their bank's row: $moved"
  return $moved
}
read_registers_to_rows

estimate_parasitics -placement
repair_design
detailed_placement
if {[read_registers_to_rows] > 0} {
  detailed_placement
}
optimize_mirroring
global_connect
require_legal_placement
require_power_grid
spare_fix [file join $build_dir spare_cells.txt]
spare_density [file join $build_dir spare_density.rpt]

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
set report [file join $build_dir place_timing.rpt]
set wns [sta::worst_slack -max]
set verdict [expr {$wns >= $wns_target ? "met" : "missed"}]
set summary [open $report w]
puts $summary [format "placement WNS %.3f ns against a target of %.2f ns: %s" $wns $wns_target $verdict]
close $summary
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay max -through [get_pins -of_objects [get_cells -hierarchical *u_macro*]] -group_path_count 3 -digits 3 >> $report
report_design_area >> $report
puts [exec head -3 $report]
report_gate_enables [file join $build_dir gate_enables.rpt]

# Where each unit landed, for the data-flow order across the band
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set parts [split [string map {\\ {}} [$inst getName]] .]
  set unit other
  if {[llength $parts] > 2 && [string match gen_* [lindex $parts 0]]} {
    set unit [join [lrange $parts 0 1] .]
  } elseif {[llength $parts] > 1 && [string match u_* [lindex $parts 0]]} {
    set unit [lindex $parts 0]
  }
  lassign [$inst getLocation] x y
  dict lappend units $unit [list $x $y]
}
set listing [open [file join $build_dir unit_centres.rpt] w]
puts $listing [format "%-36s %8s %10s %10s" unit cells x_um y_um]
foreach unit [lsort [dict keys $units]] {
  set points [dict get $units $unit]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  puts $listing [format "%-36s %8d %10.1f %10.1f" $unit $count [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
}
close $listing

save_stage placed
write_verilog [file join $build_dir ${design}_placed.v]
