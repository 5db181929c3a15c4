# ==========================================================================
# clock_top.tcl - clk trunk, spine and taps from the floorplan
# ==========================================================================

set block [ord::get_db_block]

proc top_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [clock_stage_output $inst] connect $net
  return $net
}

proc hang {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# --------------------------------------------------------------------------
# Floorplan by query
# --------------------------------------------------------------------------
set core [box_of [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
set north_banks {}
set band_y1 $core_y1
set band_y2 $core_y2
dict for {bank inst} [bank_macros] {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  switch [dict get $bank_strip $bank] {
    north { lappend north_banks [list $x1 $x2] ; set band_y2 [expr {min($band_y2, $y1)}] }
    south { set band_y1 [expr {max($band_y1, $y2)}] }
  }
}
set band_x1 [um $core_x1]
set band_x2 [um $core_x2]
set band_y1 [um $band_y1]
set band_y2 [um $band_y2]
set band_middle [expr {($band_y1 + $band_y2) / 2.0}]

# The channel of the north strip that holds the clk pin
set clock_bterm [$block findBTerm $scan_clock_main]
lassign [box_of [$clock_bterm getBBox]] pin_x1 pin_y1 pin_x2 pin_y2
set pin_x [um [expr {($pin_x1 + $pin_x2) / 2}]]
set channel ""
set north_banks [lsort -integer -index 0 $north_banks]
foreach west [lrange $north_banks 0 end-1] east [lrange $north_banks 1 end] {
  set channel_x1 [um [lindex $west 1]]
  set channel_x2 [um [lindex $east 0]]
  if {$pin_x >= $channel_x1 && $pin_x <= $channel_x2} {
    set channel [list $channel_x1 $channel_x2]
  }
}
if {$channel eq ""} {
  flow_fail "$scan_clock_main pin at x = $pin_x um lies in no channel of the north strip"
}
lassign $channel channel_x1 channel_x2
set channel_middle [expr {($channel_x1 + $channel_x2) / 2.0}]
puts [format "clock top: channel x = %.2f to %.2f um, band y = %.2f to %.2f um" \
        $channel_x1 $channel_x2 $band_y1 $band_y2]

# --------------------------------------------------------------------------
# Sinks of clk
# --------------------------------------------------------------------------
set clock_net [$clock_bterm getNet]
set leaves [$clock_net getITerms]

proc region_of {iterm} {
  global band_x1 band_x2 band_y1 band_y2 clock_region_columns clock_region_rows
  lassign [$iterm getAvgXY] found x y
  set x [expr {min(max([um $x], $band_x1), $band_x2 - 0.01)}]
  set y [expr {min(max([um $y], $band_y1), $band_y2 - 0.01)}]
  set column [expr {int(($x - $band_x1) / ($band_x2 - $band_x1) * $clock_region_columns)}]
  set row [expr {int(($y - $band_y1) / ($band_y2 - $band_y1) * $clock_region_rows)}]
  return [list $column $row]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [um $x] [um $y]]
}

# --------------------------------------------------------------------------
# Root and trunk
# --------------------------------------------------------------------------
# The root sits under the pin inside the channel rows, and the trunk runs
# down the channel to the band's middle, where the spine starts.
set root_x [expr {min(max($pin_x, $channel_x1 + $macro_halo + 5.0), $channel_x2 - $macro_halo - 5.0)}]
set root [top_buffer clock_root $clock_top_root $root_x [expr {[um $core_y2] - 10.0}]]
hang [$root findITerm A] $clock_net
set root_net [drive $root clock_root_net]

set trunk [top_buffer clock_trunk $clock_top_buffer $channel_middle $band_middle]
hang [$trunk findITerm A] $root_net
set trunk_net [drive $trunk clock_trunk_net]

# --------------------------------------------------------------------------
# Spine and region taps
# --------------------------------------------------------------------------
# One spine buffer for each half of the band on its middle line, and one tap
# for each region of the band, placed at the centre of its registers.
set half_columns [expr {$clock_region_columns / 2}]
set region_sinks [dict create]
foreach iterm $leaves {
  dict lappend region_sinks [region_of $iterm] $iterm
}
set tap_nets {}
foreach half {0 1} {
  set half_x1 [expr {$band_x1 + $half * ($band_x2 - $band_x1) / 2.0}]
  set spine_x [expr {$half_x1 + ($band_x2 - $band_x1) / 4.0}]
  set spine [top_buffer clock_spine_$half $clock_top_buffer $spine_x $band_middle]
  hang [$spine findITerm A] $trunk_net
  set spine_net [drive $spine clock_spine_net_$half]
  for {set column [expr {$half * $half_columns}]} {$column < ($half + 1) * $half_columns} {incr column} {
    for {set row 0} {$row < $clock_region_rows} {incr row} {
      if {![dict exists $region_sinks [list $column $row]]} {
        continue
      }
      set sinks [dict get $region_sinks [list $column $row]]
      lassign [centroid [lmap iterm $sinks {pin_point $iterm}]] x y
      set tap [top_buffer clock_tap_${column}_$row $clock_top_buffer $x $y]
      hang [$tap findITerm A] $spine_net
      set tap_net [drive $tap clock_tap_net_${column}_$row]
      foreach iterm $sinks {
        hang $iterm $tap_net
      }
      lappend tap_nets $tap_net
    }
  }
}

# --------------------------------------------------------------------------
# Trees below the taps
# --------------------------------------------------------------------------
# The tree builder balances the branches behind the gates against the rest
# only when it builds from the clock sources, so it is given no net list
# and builds below the taps that it finds.
puts "clock top: [llength $leaves] sinks on [llength $tap_nets] taps"
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
