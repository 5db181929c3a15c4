# ==========================================================================
# spare_density.tcl - placed density around the spare clusters of a list
# ==========================================================================
# Cell area over row area in a window around the centre of each cluster of
# the spare-cell list, in any placed layout: the layout with spares, or an
# earlier one at the same places for comparison.

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow sync_refiner setup.tcl]

set def_file    [flow_env SPARE_DENSITY_DEF ""]
set spare_file  [flow_env SPARE_DENSITY_SPARES ""]
set report_file [flow_env SPARE_DENSITY_REPORT ""]
if {$def_file eq "" || ![file exists $def_file]} {
  flow_fail "layout '$def_file' not found"
}
read_physical_libraries
read_def $def_file
set block [ord::get_db_block]

# Cluster boxes from the list: lower-left corners and the cells' sizes
set boxes [dict create]
foreach entry [read_spare_list $spare_file] {
  lassign $entry name master cluster x y orient
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    flow_fail "spare $name: no cell $master"
  }
  dict lappend boxes $cluster [list [dbu $x] [dbu $y] [expr {[dbu $x] + [$cell getWidth]}] [expr {[dbu $y] + [$cell getHeight]}]]
}
if {[dict size $boxes] == 0} {
  flow_fail "no spares in $spare_file"
}

set half [dbu [expr {$spare_density_window / 2.0}]]
set rows [$block getRows]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  set dx [expr {min($bx2, $x2) - max($bx1, $x1)}]
  set dy [expr {min($by2, $y2) - max($by1, $y1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set lines {}
set densities {}
dict for {cluster list} $boxes {
  set xs [concat [lmap box $list {lindex $box 0}] [lmap box $list {lindex $box 2}]]
  set ys [concat [lmap box $list {lindex $box 1}] [lmap box $list {lindex $box 3}]]
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]] x1 y1 x2 y2
  set row_area 0.0
  foreach row $rows {
    set box [$row getBBox]
    set row_area [expr {$row_area + [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $x1 $y1 $x2 $y2]}]
  }
  set cell_area 0.0
  foreach box $cells {
    set cell_area [expr {$cell_area + [overlap $box $x1 $y1 $x2 $y2]}]
  }
  if {$row_area <= 0} {
    flow_fail "cluster $cluster: no rows in its window"
  }
  set density [expr {$cell_area / $row_area}]
  lappend densities $density
  lappend lines [format "%-10s %8.1f %8.1f %6.3f" $cluster [um $cx] [um $cy] $density]
}

set sorted [lsort -real $densities]
set count [llength $sorted]
set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
set stream [open $report_file w]
puts $stream "placed density of [file tail $def_file] in [format %.0f $spare_density_window] um windows around the $count clusters of [file tail $spare_file]"
puts $stream [format "mean %.3f, median %.3f, largest %.3f" $mean [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]]
puts $stream [format "%-10s %8s %8s %6s" cluster x_um y_um density]
puts $stream [join $lines \n]
close $stream
puts [exec head -2 $report_file]
