# ==========================================================================
# final.tcl - filler, checks and the final database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage routed
source [file join $flow_root flow kit_rules.tcl]

set final_dir [flow_env FLOW_FINAL_DIR [file join $flow_root build final]]
file mkdir $final_dir

# --------------------------------------------------------------------------
# Filler
# --------------------------------------------------------------------------
# Plain fill cells only, because decap cells placed after routing break
# Metal1 spacing (M1.b) against the signal wires
filler_placement $fill_cells
global_connect

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
require_legal_placement
require_power_grid
require_spares_intact

set antenna_violations [check_antennas -report_file [file join $final_dir antenna.rpt]]
if {$antenna_violations > 0} {
  flow_fail "$antenna_violations nets break the antenna rules"
}

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  flow_fail "$unplaced instances are not placed"
}

# --------------------------------------------------------------------------
# Cut count for the stream-out check
# --------------------------------------------------------------------------
# Signal and supply vias by cut layer; the GDS must hold exactly as many
set cuts [dict create]
proc count_cuts {boxes} {
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      dict incr ::cuts [$layer getName]
    }
  }
}

set shape [odb::dbShape]
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      count_cuts [$via getBoxes]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        count_cuts [$box getViaBoxes]
      }
    }
  }
}

set listing [open [file join $final_dir via_cuts.txt] w]
foreach layer [lsort [dict keys $cuts]] {
  puts $listing [format "%-10s %10d" $layer [dict get $cuts $layer]]
}
close $listing

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
set report [file join $final_dir final_timing.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -digits 3 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 1 -digits 3 >> $report
}
report_clock_skew >> $report
report_design_area >> $report
puts [exec head -3 $report]

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------
write_db [file join $final_dir $design.odb]
write_def [file join $final_dir $design.def]
write_verilog [file join $final_dir $design.v]
