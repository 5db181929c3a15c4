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
# Spares in use after a metal revision
# --------------------------------------------------------------------------
# The list holds instance, cell and function; without it the view keeps the
# format of release 1.2
set used_file [flow_env VIEWS_SPARES_USED ""]
set used [dict create]
if {$used_file ne ""} {
  set masters [dict create]
  foreach row $rows {
    dict set masters [lindex $row 0] [lindex $row 1]
  }
  if {[catch {open $used_file} stream]} {
    flow_fail "spare use list $used_file is missing"
  }
  foreach line [split [read $stream] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[catch {llength $line} count] || $count != 3} {
      flow_fail "spare use list $used_file: unreadable line '$line'"
    }
    lassign $line name master function
    if {![dict exists $masters $name]} {
      flow_fail "spare use list $used_file: $name is not a planned spare"
    }
    if {[dict get $masters $name] ne $master} {
      flow_fail "spare use list $used_file: $name is a [dict get $masters $name], listed as $master"
    }
    if {[dict exists $used $name]} {
      flow_fail "spare use list $used_file: $name is listed twice"
    }
    dict set used $name $function
  }
  close $stream
  if {[dict size $used] == 0} {
    flow_fail "spare use list $used_file is empty"
  }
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
if {$used_file eq ""} {
  puts $output [format "# %-19s %-18s %10s %10s %-11s %s" instance cell x_um y_um orientation cluster]
  foreach row [lsort -index 0 $rows] {
    puts $output [format "%-21s %-18s %10.3f %10.3f %-11s %s" {*}$row]
  }
} else {
  puts $output "# The function names the use of a spare after the metal revision, and an"
  puts $output "# idle spare has a hyphen there."
  puts $output [format "# %-19s %-18s %10s %10s %-11s %-9s %s" instance cell x_um y_um orientation cluster function]
  foreach row [lsort -index 0 $rows] {
    set function [expr {[dict exists $used [lindex $row 0]] ? [dict get $used [lindex $row 0]] : "-"}]
    puts $output [format "%-21s %-18s %10.3f %10.3f %-11s %-9s %s" {*}$row $function]
  }
}
close $output
set in_use [expr {$used_file eq "" ? "" : ", [dict size $used] in use"}]
puts "spares: [llength $rows] cells in [llength [lsort -unique [lmap row $rows {lindex $row 5}]]] clusters written to $list_file$in_use"
