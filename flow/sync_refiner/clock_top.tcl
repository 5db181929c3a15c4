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
# Gates that drive many registers hang on the root's net, since the trees
# behind them are the deepest and widest; the SRAM clock pins join the
# smaller gates on taps fed from the trunk.
set clock_net [$clock_bterm getNet]
set wide_gates {}
set gates {}
set leaves {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [llength [[$gated getNet] getITerms]] > $clock_wide_gate_sinks} {
    lappend wide_gates $iterm
  } elseif {$gated ne "NULL" || [[$inst getMaster] isBlock]} {
    lappend gates $iterm
  } else {
    lappend leaves $iterm
  }
}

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
foreach iterm $wide_gates {
  hang $iterm $root_net
}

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
# Gate taps
# --------------------------------------------------------------------------
# The flops behind a gate add the gate and a tree of their own, so the gates
# hang on taps fed straight from the trunk, one for each quarter of the band.
# The SRAM clock pins join them and are held back in the balance below.
set quarter_gates [dict create]
foreach iterm $gates {
  lassign [region_of $iterm] column row
  dict lappend quarter_gates [list [expr {$column / $half_columns}] $row] $iterm
}
dict for {quarter members} $quarter_gates {
  lassign $quarter half row
  lassign [centroid [lmap iterm $members {pin_point $iterm}]] x y
  set tap [top_buffer clock_gate_tap_${half}_$row $clock_top_buffer $x $y]
  hang [$tap findITerm A] $trunk_net
  set tap_net [drive $tap clock_gate_tap_net_${half}_$row]
  foreach iterm $members {
    hang $iterm $tap_net
  }
  lappend tap_nets $tap_net
}
puts "clock top: [llength $leaves] registers on region taps, [llength $gates] gates and SRAM pins on\
      gate taps, [llength $wide_gates] gates on the root"

# --------------------------------------------------------------------------
# Trees below the taps
# --------------------------------------------------------------------------
# Nets behind gates get a tree only when listed, and ring_clk is listed from
# its port with its own gates.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach port [list $scan_clock_main $scan_clock_ring] {
  foreach net [clock_trunk_nets [list $port]] {
    foreach iterm [$net getITerms] {
      set gated [$iterm getInst]
      if {[$iterm isInputSignal] && [$gated findITerm GCLK] ne "NULL" && [[$gated findITerm GCLK] getNet] ne "NULL"} {
        lappend tree_nets [[[$gated findITerm GCLK] getNet] getName]
      }
    }
  }
}
lappend tree_nets [[[$block findBTerm $scan_clock_ring] getNet] getName]
set tree_nets [lsort -unique $tree_nets]

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  -clk_nets $tree_nets {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Balance
# --------------------------------------------------------------------------
# Each group of clk sinks (one region tap, one gate or one SRAM clock pin)
# is held back by buffers at its head until its mean arrival at the slow
# corner lies within a step of the latest group's.
proc latest_head {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [list gate [$inst findITerm CLK]]
    }
    if {[string match clock_tap_* [$inst getName]]} {
      return [list tap $driver]
    }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc group_means {} {
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock $::scan_clock_main] {
    set iterm [sta::sta_to_db_pin $pin]
    set time [get_property $pin arrival_max_rise]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set head [list pin $iterm]
    } else {
      set head [latest_head $iterm]
    }
    if {$head eq ""} {
      flow_fail "clk sink [get_full_name $pin] hangs on no tap or gate"
    }
    dict lappend groups $head $time
  }
  set means [dict create]
  dict for {head times} $groups {
    set sum 0.0
    foreach time $times {
      set sum [expr {$sum + $time}]
    }
    dict set means $head [expr {$sum / [llength $times]}]
  }
  return $means
}

# The latest group of the first round sets the aim, which no pad moves.
set pad_count 0
set latest ""
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set means [group_means]
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set order [lsort -real -stride 2 -index 1 $means]
    foreach {head mean} [concat [lrange $order 0 9] [lrange $order end-9 end]] {
      puts [format "  %-70s %7.3f" "[lindex $head 0] [[[lindex $head 1] getInst] getName]" $mean]
    }
  }
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  puts [format "clock balance, round %d: %d groups, means %.3f ns and up, aim %.3f ns" \
          $round [dict size $means] $earliest $latest]
  set padded 0
  dict for {head mean} $means {
    if {$mean >= $latest - $clock_balance_step} {
      continue
    }
    lassign $head kind iterm
    lassign [$iterm getAvgXY] found x y
    set location [list [um $x] [um $y]]
    incr pad_count
    if {$kind eq "tap"} {
      insert_buffer -buffer_cell $clock_top_buffer -net [[$iterm getNet] getName] -location $location \
        -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count
    } else {
      insert_buffer -buffer_cell $clock_pad_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] \
        -location $location -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count
    }
    incr padded
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "clock balance: $pad_count buffers"
detailed_placement
