# ==========================================================================
# check_floorplan.tcl - layout and settings against floorplan targets
# ==========================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow sync_refiner setup.tcl]
set setting_die  [list 0 0 $die_width $die_height]
set setting_core [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
set target_utilization  0.52
set target_utilization_tolerance 0.005
set target_die          {0 0 2180.16 1557.36}
set target_core         {10.56 7.56 2169.60 1549.80}
set target_aspect       1.4
set target_channel      60.0
set target_halo         10.0
set target_chains       8
set target_fanout       8
set target_top_signal   TopMetal1
set target_clock_layers Metal4-Metal5
set target_reserved     4

# Edge of each port group, and the span that it must keep to
set target_pins {
  {fft_* west above_bank_8}
  {rst_n west above_bank_8}
  {scan_in* west above_bank_8}
  {scan_en west above_bank_8}
  {scan_mode west above_bank_8}
  {res_* east band}
  {scan_out* east band}
  {ring_* north channel_1_2}
  {clk north channel_1_2}
}
set target_orient {north R0 south MX west R0}

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
read_physical_libraries
read_libraries
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stage [flow_env CHECK_STAGE placed]
set results {}

proc record {name passed detail} {
  lappend ::results [list [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# --------------------------------------------------------------------------
# Settings of the flow
# --------------------------------------------------------------------------
record "setting start utilization" [expr {$start_utilization == $target_utilization}] $start_utilization
record "setting aspect ratio" [expr {$aspect_ratio == $target_aspect}] $aspect_ratio
record "setting channel" [expr {$macro_channel_min >= $target_channel}] "$macro_channel_min um"
record "setting halo" [expr {$macro_halo >= $target_halo}] "$macro_halo um"
record "setting clock layers" [expr {$clock_layers eq $target_clock_layers}] $clock_layers
set top_signal [lindex [split $signal_layers -] 1]
record "setting top signal layer" [expr {$top_signal eq $target_top_signal}] $signal_layers
record "setting reserved tracks" [expr {$reserved_period == $target_reserved && $reserved_layer eq "Metal5"}] \
  "one $reserved_layer track in $reserved_period"
record "setting chains" [expr {$scan_chains_main + 1 == $target_chains && $scan_chain_ring == $target_chains - 1}] \
  "$scan_chains_main on $scan_clock_main, chain $scan_chain_ring on $scan_clock_ring"

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
set core_ratio [expr {$core_height > 0 ? $core_width / $core_height : 0}]
set die_ratio [expr {$die_height > 0 ? $die_width / $die_height : 0}]
record "core aspect" [expr {abs($core_ratio / $target_aspect - 1) <= 0.005}] [format "%.2f x %.2f um, %.4f" $core_width $core_height $core_ratio]
record "die aspect" [expr {abs($die_ratio / $target_aspect - 1) <= 0.005}] [format "%.2f x %.2f um, %.4f" $die_width $die_height $die_ratio]

# The outline is frozen: the die and core must be exactly these boxes
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc same_box {box target} {
  foreach value $box wanted $target {
    if {abs($value - $wanted) > 0.0005} { return 0 }
  }
  return 1
}
record "die outline" [same_box [box_um $die] $target_die] "die [box_um $die] um, frozen $target_die"
record "core outline" [same_box [box_um $core] $target_core] "core [box_um $core] um, frozen $target_core"
record "setting outline" [expr {[same_box $setting_die $target_die] && [same_box $setting_core $target_core]}] \
  "die $setting_die, core $setting_core um"

set rows [$block getRows]
if {[llength $rows] == 0} {
  record "placement grid" 0 "no rows"
} else {
  set site [[lindex $rows 0] getSite]
  set on_grid [expr {[$core dx] % [$site getWidth] == 0 && [$core dy] % [$site getHeight] == 0}]
  record "placement grid" $on_grid "core [$core dx] x [$core dy] dbu, site [$site getWidth] x [$site getHeight]"
}

# --------------------------------------------------------------------------
# Utilization at the start, from the floorplan
# --------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [master_area [$inst getMaster]]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
  record "start utilization" [expr {$utilization <= $target_utilization + $target_utilization_tolerance}] \
    [format "%.2f %% (at most %.1f %%)" [expr {100 * $utilization}] [expr {100 * ($target_utilization + $target_utilization_tolerance)}]]
} else {
  record "placed utilization" [expr {$utilization >= $target_utilization - $target_utilization_tolerance}] \
    [format "%.2f %% (at least the start)" [expr {100 * $utilization}]]
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
record "bank count" [expr {[dict size $banks] == 9}] "[dict size $banks] of 9"

set boxes [dict create]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  dict set boxes $bank [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set strip [dict get $bank_strip $bank]
  set orient [$inst getOrient]
  record "bank $bank orientation" [expr {$orient eq [dict get $target_orient $strip]}] "$orient in the $strip strip"
  lassign [dict get $boxes $bank] x1 y1 x2 y2
  switch $strip {
    north { set flush [expr {abs($y2 - [um [$core yMax]]) < 0.001}] }
    south { set flush [expr {abs($y1 - [um [$core yMin]]) < 0.001}] }
    west  { set flush [expr {abs($x1 - [um [$core xMin]]) < 0.001}] }
  }
  record "bank $bank flush" $flush "with the $strip core edge"
  record "bank $bank grid" [expr {[$box xMin] % [dbu 0.005] == 0 && [$box yMin] % [dbu 0.005] == 0}] "manufacturing grid"
}

if {[dict size $banks] == 9} {
  foreach first {0 1 2 4 5 6} {
    set gap [expr {[lindex [dict get $boxes [expr {$first + 1}]] 0] - [lindex [dict get $boxes $first] 2]}]
    record "channel $first-[expr {$first + 1}]" [expr {$gap >= $target_channel}] [format "%.2f um" $gap]
  }
  set band_low  [lindex [dict get $boxes 4] 3]
  set band_high [lindex [dict get $boxes 0] 1]
  lassign [dict get $boxes 8] x1 y1 x2 y2
  set offset [expr {($y1 + $y2) / 2.0 - ($band_low + $band_high) / 2.0}]
  record "bank 8 centred" [expr {abs($offset) <= 2.0}] [format "%.2f um off the band centre" $offset]
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------
set intruders 0
set row_intruders 0
dict for {bank box} $boxes {
  lassign $box x1 y1 x2 y2
  set keep [list [dbu [expr {$x1 - $target_halo}]] [dbu [expr {$y1 - $target_halo}]] \
                 [dbu [expr {$x2 + $target_halo}]] [dbu [expr {$y2 + $target_halo}]]]
  lassign $keep kx1 ky1 kx2 ky2
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $kx2 && [$row_box xMax] > $kx1 && [$row_box yMin] < $ky2 && [$row_box yMax] > $ky1} {
      incr row_intruders
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
    set cell [$inst getBBox]
    if {[$cell xMin] < $kx2 && [$cell xMax] > $kx1 && [$cell yMin] < $ky2 && [$cell yMax] > $ky1} {
      incr intruders
    }
  }
}
record "rows in halos" [expr {$row_intruders == 0}] "$row_intruders rows within $target_halo um of a bank"
record "cells in halos" [expr {$intruders == 0}] "$intruders cells within $target_halo um of a bank"

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
set spans [dict create]
if {[dict size $banks] == 9} {
  dict set spans above_bank_8 [list [lindex [dict get $boxes 8] 3] [lindex [dict get $boxes 0] 1]]
  dict set spans band [list [lindex [dict get $boxes 4] 3] [lindex [dict get $boxes 0] 1]]
  dict set spans channel_1_2 [list [lindex [dict get $boxes 1] 2] [lindex [dict get $boxes 2] 0]]
}
set misplaced {}
set unplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} { continue }
  set target ""
  foreach entry $target_pins {
    if {[string match [lindex $entry 0] $name]} { set target $entry ; break }
  }
  incr pin_count
  set pins [$bterm getBPins]
  if {$target eq "" || [llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  lassign $target pattern edge span
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $edge {
    west  { set ok [expr {[$box xMin] == [$die xMin]}] ; set along $y }
    east  { set ok [expr {[$box xMax] == [$die xMax]}] ; set along $y }
    north { set ok [expr {[$box yMax] == [$die yMax]}] ; set along $x }
  }
  if {$ok && [dict exists $spans $span]} {
    lassign [dict get $spans $span] low high
    set ok [expr {$along > $low && $along < $high}]
  }
  if {!$ok} { lappend misplaced $name }
  set layer [[$box getTechLayer] getName]
  if {$layer eq $reserved_layer || $layer eq $chip_layer} { lappend misplaced "$name ($layer)" }
}
record "pins placed" [expr {[llength $unplaced] == 0 && $pin_count > 0}] "[llength $unplaced] unplaced or unlisted: [lrange $unplaced 0 5]"
record "pin sides" [expr {[llength $misplaced] == 0 && $pin_count > 0}] "[llength $misplaced] off their edge or span: [lrange $misplaced 0 5]"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
set chip_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $chip_layer} { incr chip_shapes }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $chip_layer} { incr chip_shapes }
    }
  }
}
record "nothing on $chip_layer" [expr {$chip_shapes == 0}] "$chip_shapes shapes"

# --------------------------------------------------------------------------
# Scan chains and enable tree, after stitching
# --------------------------------------------------------------------------
proc is_buffer_cell {inst} {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {[llength $cells] == 0} { return 0 }
  set cell [lindex $cells 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Scan loads reachable from a net through buffers: SCD pins and scan outputs
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen 0
  while {[llength $pending] > 0 && $seen < 1000} {
    incr seen
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$current eq "NULL"} { continue }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list register $inst]
      } elseif {[is_buffer_cell $inst]} {
        lappend pending [buffer_output $inst]
      }
    }
  }
  return $found
}

if {$stage eq "placed"} {
  set scan_registers 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![[$inst getMaster] isBlock]} { incr scan_registers }
  }
  set chained 0
  set lengths {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set domain [expr {$chain == $scan_chain_ring ? $scan_clock_ring : $scan_clock_main}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set foreign 0
    set last ""
    set ending ""
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        set ending "[llength $next] successors after [expr {$last eq {} ? {the input} : [$last getName]}]"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set ending $object
        break
      }
      incr length
      if {[clock_source [$object findITerm CLK]] ne $domain} { incr foreign }
      set last $object
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL"} { set ending "an open output at [$object getName]" ; break }
      if {$length > 100000} { set ending "loop" ; break }
    }
    incr chained $length
    lappend lengths $length
    record "chain $chain ends" [expr {$ending eq "scan_out\[$chain\]"}] "$length registers, ends at $ending"
    record "chain $chain domain" [expr {$foreign == 0 && $length > 0}] "$foreign registers off $domain"
    set last_name [expr {$last eq "" ? "" : [$last getName]}]
    record "chain $chain tail" [expr {$last ne "" && ![string match $sync_first_stage $last_name]}] $last_name
  }
  set main_lengths [lrange $lengths 0 [expr {$scan_chains_main - 1}]]
  set spread [expr {[tcl::mathfunc::max {*}$main_lengths] - [tcl::mathfunc::min {*}$main_lengths]}]
  if {[tcl::mathfunc::min {*}$lengths] == 0} { set spread -1 }
  record "chain balance" [expr {$spread >= 0 && $spread <= 1}] "lengths $lengths"
  record "registers chained" [expr {$chained == $scan_registers && $scan_registers > 0}] "$chained of $scan_registers"

  # Enable tree: every load through buffers, none over the fanout limit
  set enable_bterm [$block findBTerm $scan_enable_port]
  set enable_net [expr {$enable_bterm eq "NULL" ? "NULL" : [$enable_bterm getNet]}]
  set pending [list $enable_net]
  set reached 0
  set widest 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} { continue }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        incr reached
      } elseif {[is_buffer_cell $inst]} {
        lappend pending [buffer_output $inst]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  record "scan enable reach" [expr {$reached == $scan_registers && $scan_registers > 0}] "$reached of $scan_registers"
  record "scan enable fanout" [expr {$widest <= $target_fanout}] "widest net drives $widest"
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set failed 0
set report [open $::env(CHECK_REPORT) w]
puts $report "Floorplan check of [file tail $::env(CHECK_DEF)] at the $stage stage"
foreach entry $results {
  lassign $entry state name detail
  puts $report [format "%-5s %-28s %s" $state $name $detail]
  if {$state eq "FAIL"} { incr failed }
}
close $report
if {$failed > 0} {
  error "$failed floorplan checks failed"
}
