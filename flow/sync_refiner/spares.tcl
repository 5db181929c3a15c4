# ==========================================================================
# spares.tcl - spare gates and flip-flops for metal-only changes
# ==========================================================================
# Sourced by the placement stage after the first global placement. Each
# cluster is laid row by row around its centre on whole sites and pinned
# there; spare_fix lists them once the other cells are legalized.

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax] && [dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

# Cells from left to right in rows of about spare_row_width, centred on x y
proc lay_cluster {cells x y} {
  set block [ord::get_db_block]
  set x0 [um [[$block getCoreArea] xMin]]
  set y0 [um [[$block getCoreArea] yMin]]
  set rows {}
  set current {}
  set width 0.0
  foreach cell $cells {
    set cell_width [um [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]]
    if {$width > 0 && $width + $cell_width > $::spare_row_width} {
      lappend rows [list $width $current]
      set current {}
      set width 0.0
    }
    lappend current $cell
    set width [expr {$width + $cell_width}]
  }
  lappend rows [list $width $current]
  set first_row [expr {int(round(($y - $y0) / $::row_height - [llength $rows] / 2.0))}]
  set index 0
  foreach row $rows {
    lassign $row width members
    set row_y [expr {$y0 + ($first_row + $index) * $::row_height}]
    set db_row [row_at $x [expr {$row_y + $::row_height / 2.0}]]
    if {$db_row eq "NULL"} {
      flow_fail "no placement row at [format %.2f $row_y] um for spare [lindex $members 0 0]"
    }
    set cell_x [expr {$x0 + round(($x - $width / 2.0 - $x0) / $::site_width) * $::site_width}]
    set row_box [$db_row getBBox]
    if {[dbu $cell_x] < [$row_box xMin] || [dbu [expr {$cell_x + $width}]] > [$row_box xMax]} {
      flow_fail "spare row of [lindex $members 0 0] leaves its placement row"
    }
    foreach cell $members {
      set inst [$block findInst [lindex $cell 0]]
      $inst setOrient [$db_row getOrient]
      $inst setLocation [dbu $cell_x] [dbu $row_y]
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [um [[$inst getMaster] getWidth]]}]
    }
    incr index
  }
}

# Instances, then every input on the cluster's tie cells in turn
proc build_cluster {cluster cells} {
  set block [ord::get_db_block]
  set ties {}
  set inputs {}
  foreach cell $cells {
    lassign $cell name master_name role
    if {[$block findInst $name] ne "NULL"} {
      flow_fail "spare $name exists already"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    if {$role eq "tie"} {
      set net [odb::dbNet_create $block "${name}_lo"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ties $net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  if {[llength $ties] * $::spare_tie_fanout < [llength $inputs]} {
    flow_fail "cluster $cluster: [llength $inputs] inputs on [llength $ties] tie cells"
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$index / $::spare_tie_fanout}]]
    incr index
  }
  return [concat [lmap cell $cells {lindex $cell 0}] [lmap net $ties {$net getName}]]
}

# Every cluster and bank group goes in ahead of timing-driven placement,
# pinned on its sites, so that the placer spreads the logic around them
proc spare_build {} {
  set names {}
  foreach site [spare_cluster_sites] {
    lassign $site cluster x y
    set cells [spare_cluster_cells $cluster $::spare_mix]
    lappend names {*}[build_cluster $cluster $cells]
    lay_cluster $cells $x $y
  }
  foreach site [spare_bank_sites] {
    lassign $site group x y
    set cells [spare_cluster_cells $group $::spare_bank_mix]
    lappend names {*}[build_cluster $group $cells]
    lay_cluster $cells $x $y
  }
  set block [ord::get_db_block]
  set count 0
  foreach entry [spare_plan] {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} {
      flow_fail "planned spare [lindex $entry 0] was not built"
    }
    $inst setPlacementStatus FIRM
    incr count
  }
  spare_keep $names
  puts "spares: $count cells in [llength [spare_cluster_sites]] clusters and [llength [spare_bank_sites]] bank groups, pinned"
}

# Repair may neither resize nor remove a spare, nor buffer its tie nets
proc spare_keep {names} {
  set cells [lsearch -all -inline -not -glob $names *_lo]
  set nets [lsearch -all -inline -glob $names *_lo]
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
}

# After legalization: listed where they stand
proc spare_fix {list_file} {
  set block [ord::get_db_block]
  set stream [open $list_file w]
  puts $stream "# =========================================================================="
  puts $stream "# spare_cells.txt - written by the placement stage, do not edit"
  puts $stream "# =========================================================================="
  puts $stream "# instance cell cluster x_um y_um orientation"
  foreach entry [spare_plan] {
    lassign $entry name master cluster role
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $stream [format "%s %s %s %.3f %.3f %s" $name $master $cluster [um $x] [um $y] [$inst getOrient]]
  }
  close $stream
}

# Cell area over row area in a window around each cluster
proc spare_density {report_file} {
  set block [ord::get_db_block]
  set clusters [dict create]
  foreach entry [spare_plan] {
    lassign $entry name master cluster role
    set box [[$block findInst $name] getBBox]
    dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set half [dbu [expr {$::spare_density_window / 2.0}]]
  set worst 0.0
  set worst_cluster ""
  set lines {}
  dict for {cluster boxes} $clusters {
    set xs [concat [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]
    set ys [concat [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]] wx1 wy1 wx2 wy2
    set rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set dx [expr {min([$box xMax], $wx2) - max([$box xMin], $wx1)}]
      set dy [expr {min([$box yMax], $wy2) - max([$box yMin], $wy1)}]
      if {$dx > 0 && $dy > 0} {
        set rows [expr {$rows + double($dx) * $dy}]
      }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set dx [expr {min([$box xMax], $wx2) - max([$box xMin], $wx1)}]
      set dy [expr {min([$box yMax], $wy2) - max([$box yMin], $wy1)}]
      if {$dx > 0 && $dy > 0} {
        set cells [expr {$cells + double($dx) * $dy}]
      }
    }
    set density [expr {$rows > 0 ? $cells / $rows : 1.0}]
    lappend lines [format "%-8s %8.1f %8.1f %6.3f" $cluster [um $cx] [um $cy] $density]
    if {$density > $worst} {
      set worst $density
      set worst_cluster $cluster
    }
  }
  set stream [open $report_file w]
  puts $stream [format "placed density in %.0f um windows around the spare clusters: worst %.3f at %s, limit %.2f" \
                  $::spare_density_window $worst $worst_cluster $::spare_density_limit]
  puts $stream [format "%-8s %8s %8s %6s" cluster x_um y_um density]
  puts $stream [join $lines \n]
  close $stream
  puts [exec head -1 $report_file]
  if {$worst > $::spare_density_limit} {
    flow_fail [format "placed density %.3f around spare cluster %s is above %.2f" $worst $worst_cluster $::spare_density_limit]
  }
}
