# ==========================================================================
# views_spares.tcl - spare-cell list of the final layout
# ==========================================================================

source [file join [file dirname [info script]] views_setup.tcl]

read_physical_libraries
read_def $views_def

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Planned spares in the layout
# --------------------------------------------------------------------------
# The spares are found by the plan of the setup and the layout's own banks,
# not by the placement stage's list, so that the view is proved against the
# layout alone whichever folder that layout comes from
set plan [spare_plan]
set rows {}
set missing 0
foreach entry $plan {
  lassign $entry name master cluster role
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "missing spare $name ($master, cluster $cluster)"
    incr missing
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    flow_fail "spare $name is a [[$inst getMaster] getName], planned as $master"
  }
  if {![$inst isPlaced]} {
    flow_fail "spare $name is not placed"
  }
  set box [$inst getBBox]
  lappend rows [list $name $master [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $cluster]
}
if {$missing > 0} {
  flow_fail "$missing of [llength $plan] planned spares are missing from the layout"
}

set found 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr found
  }
}
if {$found != [llength $plan]} {
  flow_fail "$found spare cells in the layout, [llength $plan] planned"
}

# --------------------------------------------------------------------------
# List
# --------------------------------------------------------------------------
set list_file [file join $views_dir ${design}_spares.txt]
set output [open $list_file w]
puts $output [views_banner [file tail $list_file] "#"]
puts $output "# Written by make views (scripts/views.mk) with flow/$design/views_spares.tcl."
puts $output "# One line per spare cell, sorted by instance. The location is the cell's"
puts $output "# lower-left corner in um and the orientation is given as in LEF."
puts $output [format "# %-19s %-18s %10s %10s %-11s %s" instance cell x_um y_um orientation cluster]
foreach row [lsort -index 0 $rows] {
  puts $output [format "%-21s %-18s %10.3f %10.3f %-11s %s" {*}$row]
}
close $output
puts "spares: [llength $rows] cells in [llength [lsort -unique [lmap row $rows {lindex $row 5}]]] clusters written to $list_file"
