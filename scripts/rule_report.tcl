# ==========================================================================
# rule_report.tcl - compliance with the three manufacturability rules
# ==========================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow sync_refiner setup.tcl]

read_physical_libraries
read_libraries
read_def $::env(RULE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}

# --------------------------------------------------------------------------
# Rule 2: padded cells keep a free site on each side
# --------------------------------------------------------------------------
# Filler cells may take the padding sites once the layout is routed
set padded [padded_master_names $pad_min_signal_pins]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$master getName] [$inst getName]]
}
# Spares are judged like any other cell and counted apart
set spare_set [dict create]
foreach name [spare_names] {
  dict set spare_set $name 1
}
set spares_placed 0
set spares_padded 0
set spares_clear 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded_total 0
set padded_clear 0
set crowded {}
dict for {row_y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x1 x2 name inst_name
    set spare [dict exists $spare_set $inst_name]
    incr spares_placed $spare
    if {[lsearch -exact -sorted $padded $name] < 0} {
      continue
    }
    incr padded_total
    incr spares_padded $spare
    set clear 1
    if {$index > 0 && $x1 - [lindex $cells [expr {$index - 1}] 1] < $site_width * $pad_sites} {
      set clear 0
    }
    if {$index < $count - 1 && [lindex $cells [expr {$index + 1}] 0] - $x2 < $site_width * $pad_sites} {
      set clear 0
    }
    if {$clear} {
      incr padded_clear
    } elseif {[llength $crowded] < 10} {
      lappend crowded "$name at ([um $x1], [um $row_y])"
    }
  }
}
set coverage [expr {$padded_total == 0 ? 100.0 : 100.0 * $padded_clear / $padded_total}]
if {$spares_placed != [dict size $spare_set]} {
  lappend failures "$spares_placed of [dict size $spare_set] planned spare cells are placed"
}
if {$padded_clear != $padded_total} {
  lappend failures "[expr {$padded_total - $padded_clear}] padded cells have a neighbour within $pad_sites site"
}

# --------------------------------------------------------------------------
# Rule 1: clock trunk wire by layer
# --------------------------------------------------------------------------
# Pin access is a wire below Metal4 of at most pin_access_length that reaches
# within pin_access_reach of one of the net's own pins, with the vias that
# join it, as classify_trunk_shapes in flow/lib.tcl measures it
set trunk_nets [clock_trunk_nets [list $scan_clock_main $scan_clock_ring]]

set metal4_level [[$tech findLayer Metal4] getRoutingLevel]
set lengths [dict create]
set access_lengths [dict create]
set routed_trunks 0
set low_nets [dict create]
foreach net $trunk_nets {
  set shapes [wire_shapes $net]
  if {[llength $shapes] > 0} {
    incr routed_trunks
  }
  foreach entry [classify_trunk_shapes $net $shapes $pin_access_reach $pin_access_length] {
    lassign $entry name length access
    if {$access} {
      set total [expr {[dict exists $access_lengths $name] ? [dict get $access_lengths $name] : 0.0}]
      dict set access_lengths $name [expr {$total + $length}]
    } else {
      set total [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0.0}]
      dict set lengths $name [expr {$total + $length}]
      if {[[$tech findLayer $name] getRoutingLevel] < $metal4_level} {
        set total [expr {[dict exists $low_nets [$net getName]] ? [dict get $low_nets [$net getName]] : 0.0}]
        dict set low_nets [$net getName] [expr {$total + $length}]
      }
    }
  }
}
set metal5_level [[$tech findLayer Metal5] getRoutingLevel]
set low_trunk 0.0
set high_trunk 0.0
dict for {name length} $lengths {
  set level [[$tech findLayer $name] getRoutingLevel]
  if {$level < $metal4_level} {
    set low_trunk [expr {$low_trunk + $length}]
  } elseif {$level > $metal5_level} {
    set high_trunk [expr {$high_trunk + $length}]
  }
}
if {$low_trunk > 0} {
  lappend failures "clock trunks carry [format %.2f $low_trunk] um below Metal4 beyond pin access"
}
if {$high_trunk > 0} {
  lappend failures "clock trunks carry [format %.2f $high_trunk] um above Metal5"
}

# --------------------------------------------------------------------------
# Rule 3: shapes on reserved tracks
# --------------------------------------------------------------------------
set reserved [reserved_tracks]
set layer_name $reserved_layer

proc on_reserved {box} {
  lassign $box x1 y1 x2 y2
  foreach track $::reserved {
    lassign $track low high
    if {$low < $y2 && $high > $y1} {
      return 1
    }
  }
  return 0
}

set m5_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        lassign [$sbox getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] eq $layer_name} {
            lappend m5_shapes [list "via of [$net getName]" \
              [list [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq $layer_name} {
        lappend m5_shapes [list "strap of [$net getName]" [box_of $sbox]]
      }
    }
  }
  foreach entry [wire_shapes $net] {
    lassign $entry layer box kind
    if {[$layer getName] eq $layer_name} {
      lappend m5_shapes [list "wire of [$net getName]" $box]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getName] eq $layer_name} {
        lappend m5_shapes [list "port [$bterm getName]" [box_of $pin_box]]
      }
    }
  }
}
set masters_on_layer [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $masters_on_layer [$master getName]]} {
    set found 0
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq $layer_name} { set found 1 }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[$pin_box getTechLayer] ne "NULL" && [[$pin_box getTechLayer] getName] eq $layer_name} { set found 1 }
        }
      }
    }
    dict set masters_on_layer [$master getName] $found
  }
  if {[dict get $masters_on_layer [$master getName]]} {
    lappend m5_shapes [list "cell [$inst getName]" [box_of [$inst getBBox]]]
  }
}

set on_tracks 0
set offenders {}
foreach entry $m5_shapes {
  lassign $entry what box
  if {[on_reserved $box]} {
    incr on_tracks
    if {[llength $offenders] < 10} {
      lassign $box x1 y1 x2 y2
      lappend offenders "$what at ([um $x1] [um $y1]) ([um $x2] [um $y2])"
    }
  }
}
if {$on_tracks > 0} {
  lappend failures "$on_tracks shapes lie on reserved $layer_name tracks"
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set report [open $::env(RULE_REPORT) w]
puts $report "Rule compliance of [file tail $::env(RULE_DEF)]"
puts $report ""
puts $report "Rule 2, padding of [llength $padded] masters by $pad_sites site"
puts $report [format "  %-32s %10d" "padded instances" $padded_total]
puts $report [format "  %-32s %10d" "kept clear on both sides" $padded_clear]
puts $report [format "  %-32s %9.2f %%" "coverage" $coverage]
puts $report [format "  %-32s %10d of %d planned" "spare cells placed" $spares_placed [dict size $spare_set]]
puts $report [format "  %-32s %10d, %d kept clear" "spare cells of padded masters" $spares_padded $spares_clear]
foreach entry $crowded { puts $report "  crowded: $entry" }
puts $report ""
puts $report "Rule 1, clock trunk wire by layer (pin access: shapes of at most $pin_access_length um within $pin_access_reach um of a pin)"
puts $report [format "  %-32s %10d" "trunk nets" [llength $trunk_nets]]
puts $report [format "  %-32s %10d" "trunk nets with wires" $routed_trunks]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  set name [$layer getName]
  set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0.0}]
  set access [expr {[dict exists $access_lengths $name] ? [dict get $access_lengths $name] : 0.0}]
  puts $report [format "  %-20s trunk %12.2f um   pin access %10.2f um" $name $length $access]
}
puts $report [format "  %-32s %10.2f um" "trunk below Metal4, not access" $low_trunk]
puts $report [format "  %-32s %10.2f um" "trunk above Metal5" $high_trunk]
foreach {name length} [lrange [lsort -stride 2 -index 1 -real -decreasing $low_nets] 0 19] {
  puts $report [format "  below Metal4: %-40s %8.2f um" $name $length]
}
puts $report ""
puts $report "Rule 3, one $layer_name track in $reserved_period reserved"
puts $report [format "  %-32s %10d" "reserved tracks" [llength $reserved]]
puts $report [format "  %-32s %10d" "$layer_name shapes checked" [llength $m5_shapes]]
puts $report [format "  %-32s %10d" "shapes on reserved tracks" $on_tracks]
foreach entry $offenders { puts $report "  on a reserved track: $entry" }
puts $report ""
puts $report [expr {[llength $failures] == 0 ? "RESULT clean" : "RESULT [llength $failures] rules broken"}]
foreach failure $failures { puts $report "  $failure" }
close $report
puts [exec cat $::env(RULE_REPORT)]

if {[llength $failures] > 0} {
  error "rule report: [join $failures {; }]"
}
