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
# Outline and starting utilization of each configuration of the level: the
# block's frozen outline, and the compact derivative's own. The derivative
# also keeps the order of release 2.0's pins along each edge.
set target_config [file tail $block_dir]
switch $target_config {
  sync_refiner {
    set target_utilization  0.52
    set target_die          {0 0 2180.16 1557.36}
    set target_core         {10.56 7.56 2169.60 1549.80}
    set target_pin_order    ""
  }
  sync_refiner_compact {
    set target_utilization  0.648
    set target_die          {0 0 1947.36 1391.04}
    set target_core         {10.56 7.56 1936.80 1383.48}
    set target_pin_order    [file join $flow_root views sync_refiner.lef]
  }
  default {
    error "no floorplan targets for the configuration $target_config"
  }
}
set target_utilization_tolerance 0.005
set target_aspect       1.4
set target_channel      60.0
set target_halo         10.0
set target_chains       8
set target_fanout       8
set target_top_signal   TopMetal1
set target_clock_layers Metal4-Metal5
set target_reserved     4
set target_spare_reach  200.0
set target_bank_group   30.0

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
if {$stage ni {floorplan placed final}} {
  error "unknown stage $stage"
}
set results {}

proc record {name passed detail} {
  lappend ::results [list [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return ", [join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? { ...} : {}}]"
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
set fill_area 0.0
foreach inst [$block getInsts] {
  set area [master_area [$inst getMaster]]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[[$inst getMaster] getName] in $fill_cells} {
    set fill_area [expr {$fill_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
  # The floorplan stage's own bound: the target plus the rounding of the
  # outline to whole rows and sites
  set row_height [um [[[lindex $rows 0] getSite] getHeight]]
  set site_width [um [[[lindex $rows 0] getSite] getWidth]]
  set bound [expr {$target_utilization * (1.0 + $row_height / $core_height + $site_width / $core_width)}]
  record "start utilization" [expr {$utilization <= $bound}] \
    [format "%.2f %% (at most %.2f %%)" [expr {100 * $utilization}] [expr {100 * $bound}]]
} elseif {$stage eq "placed"} {
  record "placed utilization" [expr {$utilization >= $target_utilization - $target_utilization_tolerance}] \
    [format "%.2f %% (at least the start)" [expr {100 * $utilization}]]
} else {
  # Filler is left out, since it fills every row of a final layout
  set utilization [expr {($cell_area - $fill_area + $macro_area) / ($core_width * $core_height)}]
  record "final utilization" [expr {$utilization >= $target_utilization - $target_utilization_tolerance}] \
    [format "%.2f %% without filler (at least the start)" [expr {100 * $utilization}]]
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

# Order along each edge against the reference abstract's signal pins
proc edge_orders {pins width height} {
  set orders [dict create]
  foreach {name x1 y1 x2 y2} $pins {
    if {$x1 <= 0.0005} {
      dict lappend orders west [list $name [expr {($y1 + $y2) / 2.0}]]
    } elseif {$x2 >= $width - 0.0005} {
      dict lappend orders east [list $name [expr {($y1 + $y2) / 2.0}]]
    } elseif {$y2 >= $height - 0.0005} {
      dict lappend orders north [list $name [expr {($x1 + $x2) / 2.0}]]
    } else {
      dict lappend orders south [list $name [expr {($x1 + $x2) / 2.0}]]
    }
  }
  dict for {edge entries} $orders {
    dict set orders $edge [lmap entry [lsort -real -index 1 $entries] {lindex $entry 0}]
  }
  return $orders
}

if {$target_pin_order ne ""} {
  set reference {}
  set size {}
  if {[catch {open $target_pin_order} stream]} {
    record "pin order" 0 "$target_pin_order is missing"
  } else {
    set name ""
    set use ""
    foreach line [split [read $stream] \n] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        SIZE { if {$size eq ""} { set size [list [lindex $words 1] [lindex $words 3]] } }
        PIN  { set name [lindex $words 1] ; set use "" ; set shape {} }
        USE  { set use [lindex $words 1] }
        RECT { if {$name ne "" && $shape eq {}} { set shape [lrange $words 1 4] } }
        END  {
          if {$name ne "" && [lindex $words 1] eq $name} {
            if {$use ni {POWER GROUND} && [llength $shape] == 4} {
              lappend reference $name {*}$shape
            }
            set name ""
          }
        }
      }
    }
    close $stream
    set placed {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} { continue }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend placed [$bterm getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }
    set wanted [edge_orders $reference {*}$size]
    set found [edge_orders $placed $die_width $die_height]
    foreach edge [lsort [dict keys $wanted]] {
      set order [expr {[dict exists $found $edge] ? [dict get $found $edge] : {}}]
      set first_off ""
      foreach want [dict get $wanted $edge] have $order {
        if {$want ne $have} { set first_off "$have where $want stands" ; break }
      }
      record "pin order $edge" [expr {$first_off eq ""}] \
        "[llength $order] pins in the order of [file tail $target_pin_order][expr {$first_off eq {} ? {} : ", first off: $first_off"}]"
    }
  }
}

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
# Spare cells
# --------------------------------------------------------------------------
# The plan follows from the settings and the placed banks. The list is the
# one that the placement stage wrote beside the layout.
set spares [dict create]
set clusters [dict create]
set used [dict create]

# A spare that a metal revision took into use counts as a functional cell
proc idle_spare {name} {
  return [expr {[dict exists $::spares $name] && ![dict exists $::used $name]}]
}

proc net_drivers {net} {
  set drivers {}
  if {$net ne "NULL"} {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend drivers [[$candidate getInst] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        lappend drivers [$bterm getName]
      }
    }
  }
  return $drivers
}

if {$stage in {placed final}} {
  if {[catch {spare_plan} plan]} {
    record "spare plan" 0 $plan
    set plan {}
  }
  foreach entry $plan {
    lassign $entry name master cluster role
    dict set spares $name [list $master $cluster $role]
    dict lappend clusters $cluster $name
  }
  set group_names [lsearch -all -inline [dict keys $clusters] bank*]
  if {[llength $plan] > 0} {
    record "spare plan" 1 "[dict size $spares] cells in [expr {[dict size $clusters] - [llength $group_names]}] clusters and [llength $group_names] bank groups"
  }

  # Every cluster and bank group complete
  set complete [dict create grid 0 bank 0]
  set planned [dict create grid 0 bank 0]
  set short {}
  dict for {cluster names} $clusters {
    set kind [expr {[string match bank* $cluster] ? "bank" : "grid"}]
    dict incr planned $kind
    set faults 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex [dict get $spares $name] 0] || ![$inst isPlaced]} {
        incr faults
      }
    }
    if {$faults == 0} {
      dict incr complete $kind
    } else {
      lappend short "$cluster lacks $faults of [llength $names]"
    }
  }
  record "spare clusters" [expr {[dict get $planned grid] > 0 && [dict get $complete grid] == [dict get $planned grid]}] \
    "[dict get $complete grid] of [dict get $planned grid] complete[examples [lsearch -all -inline -not $short bank*]]"
  set bank_groups [expr {9 * $spare_bank_groups}]
  record "spare bank groups" [expr {[dict get $planned bank] == $bank_groups && [dict get $complete bank] == $bank_groups}] \
    "[dict get $complete bank] of [dict get $planned bank] complete[examples [lsearch -all -inline $short bank*]]"

  # The list against the plan and the layout
  set list_file [flow_env CHECK_SPARES [file join $build_dir spare_cells.txt]]
  set list_error ""
  if {[catch {read_spare_list $list_file} entries]} {
    set list_error $entries
    set entries {}
  }
  set listed [dict create]
  set unplanned {}
  set displaced {}
  foreach entry $entries {
    lassign $entry name master cluster x y orient
    dict set listed $name 1
    if {![dict exists $spares $name] || [lrange [dict get $spares $name] 0 1] ne [list $master $cluster]} {
      lappend unplanned $name
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend displaced "$name absent"
      continue
    }
    lassign [$inst getLocation] ix iy
    if {[[$inst getMaster] getName] ne $master} {
      lappend displaced "$name is [[$inst getMaster] getName]"
    } elseif {abs([um $ix] - $x) > 0.0005 || abs([um $iy] - $y) > 0.0005 || [$inst getOrient] ne $orient} {
      lappend displaced "$name at [um $ix] [um $iy] [$inst getOrient]"
    }
  }
  set unlisted {}
  foreach name [dict keys $spares] {
    if {![dict exists $listed $name]} {
      lappend unlisted $name
    }
  }
  if {$list_error ne ""} {
    record "spare list" 0 $list_error
  } else {
    record "spare list" [expr {[llength $entries] > 0 && [llength $unplanned] == 0 && [llength $unlisted] == 0}] \
      "[llength $entries] entries in [file tail $list_file], [llength $unplanned] off the plan, [llength $unlisted] unlisted[examples [concat $unplanned $unlisted]]"
  }
  record "spare list placement" [expr {[llength $entries] > 0 && [llength $displaced] == 0}] \
    "[expr {[llength $entries] - [llength $displaced]}] of [llength $entries] as listed[examples $displaced]"

  # Spares in use after a metal revision: instance cell function
  set used_file [flow_env CHECK_SPARES_USED ""]
  set used_faults {}
  if {$used_file ne ""} {
    if {[catch {open $used_file} stream]} {
      lappend used_faults "$used_file is missing"
    } else {
      foreach line [split [read $stream] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} {
          continue
        }
        if {[catch {llength $line} count] || $count != 3} {
          lappend used_faults "unreadable line '$line'"
          continue
        }
        lassign $line name master function
        if {[dict exists $used $name]} {
          lappend used_faults "$name listed twice"
        } elseif {![dict exists $spares $name]} {
          lappend used_faults "$name is not a planned spare"
        } elseif {[lindex [dict get $spares $name] 0] ne $master} {
          lappend used_faults "$name listed as $master, planned as [lindex [dict get $spares $name] 0]"
        } else {
          dict set used $name $function
        }
      }
      close $stream
    }
    record "spare use list" [expr {[dict size $used] > 0 && [llength $used_faults] == 0}] \
      "[dict size $used] spares in use in [file tail $used_file][examples $used_faults]"
  }

  # Inputs on the own cluster's tie cells, outputs open
  set tied 0
  set floating {}
  set foreign {}
  set untied {}
  set loaded {}
  set leaking {}
  set widest_tie 0
  set widest_name ""
  set in_use {}
  dict for {name info} $spares {
    lassign $info master cluster role
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }

    # In use: every input driven off the idle ties, every output loaded
    if {[dict exists $used $name]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
          set drivers [net_drivers $net]
          set driver [lindex $drivers 0]
          if {[llength $drivers] == 0} {
            lappend in_use "$pin floating"
          } elseif {[llength $drivers] > 1} {
            lappend in_use "$pin from [llength $drivers] drivers"
          } elseif {[idle_spare $driver] && [lindex [dict get $spares $driver] 2] eq "tie"} {
            lappend in_use "$pin still on $driver"
          }
        } elseif {[$iterm isOutputSignal]} {
          set loads [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
          if {$net ne "NULL"} {
            foreach load [$net getITerms] {
              if {[$load isInputSignal] && ![idle_spare [[$load getInst] getName]]} {
                incr loads
              }
            }
          }
          if {$loads == 0} {
            lappend in_use "$pin open"
          }
        }
      }
      continue
    }

    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "$name/[[$iterm getMTerm] getName]"
      if {$role eq "tie"} {
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        set loads 0
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          incr loads
          if {![dict exists $spares [[$load getInst] getName]]} {
            lappend leaking "[$net getName] to [[$load getInst] getName]"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend leaking "[$net getName] to a port"
        }
        if {$loads > $widest_tie} {
          set widest_tie $loads
          set widest_name [$net getName]
        }
      } elseif {[$iterm isInputSignal]} {
        set drivers [net_drivers $net]
        set driver [lindex $drivers 0]
        if {[llength $drivers] == 0} {
          lappend floating $pin
        } elseif {[llength $drivers] > 1 || ![dict exists $spares $driver] || [lindex [dict get $spares $driver] 2] ne "tie"} {
          lappend untied "$pin from $driver"
        } elseif {[lindex [dict get $spares $driver] 1] ne $cluster} {
          lappend foreign "$pin from $driver"
        } else {
          incr tied
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          lappend loaded $pin
        }
      }
    }
  }
  set aside [expr {$used_file eq "" ? "" : ", [dict size $used] in use aside"}]
  set faults [concat $floating $foreign $untied]
  record "spare inputs tied" [expr {$tied > 0 && [llength $faults] == 0}] \
    "$tied on own ties, [llength $floating] floating, [llength $foreign] on other clusters, [llength $untied] off ties$aside[examples $faults]"
  record "spare outputs open" [expr {[dict size $spares] > 0 && [llength $loaded] == 0 && [llength $leaking] == 0}] \
    "[llength $loaded] outputs loaded, [llength $leaking] tie loads off the spares$aside[examples [concat $loaded $leaking]]"
  if {$used_file ne ""} {
    record "spares in use" [expr {[dict size $used] > 0 && [llength $in_use] == 0}] \
      "[expr {[dict size $used] - [llength [lsort -unique [lmap fault $in_use {lindex [split $fault /] 0}]]]}] of [dict size $used] driven off the ties and loaded[examples $in_use]"
  }
  record "spare tie fanout" [expr {$widest_tie > 0 && $widest_tie <= $target_fanout}] "widest tie net drives $widest_tie ($widest_name)"

  # No spare pin on a net traced from the clock ports
  set pending {}
  foreach port [list $scan_clock_main $scan_clock_ring] {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set visited [dict create]
  set clocked_spares {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[idle_spare [$inst getName]]} {
        lappend clocked_spares "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set output [clock_stage_output $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  record "spares off clock nets" [expr {[dict size $spares] > 0 && [dict size $visited] > 0 && [llength $clocked_spares] == 0}] \
    "[llength $clocked_spares] spare pins on [dict size $visited] clock nets[examples $clocked_spares]"

  # Reach: every placed cell to the centre of its nearest cluster
  set centres {}
  dict for {cluster names} $clusters {
    if {[string match bank* $cluster]} {
      continue
    }
    set xs {}
    set ys {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [$inst isPlaced]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    if {[llength $xs] > 0} {
      lappend centres $cluster [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    }
  }
  set farthest -1
  set farthest_cell ""
  set farthest_cluster ""
  set reached_cells 0
  if {[llength $centres] > 0} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"
          || [$master getName] in $fill_cells || [dict exists $spares [$inst getName]] || ![$inst isPlaced]} {
        continue
      }
      incr reached_cells
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest -1
      foreach {cluster cx cy} $centres {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
          set nearest_cluster $cluster
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
        set farthest_cluster $nearest_cluster
      }
    }
  }
  if {$reached_cells == 0} {
    record "spare reach" 0 "no placed cells or clusters"
  } else {
    set farthest [um $farthest]
    record "spare reach" [expr {$farthest <= $target_spare_reach}] \
      [format "%.1f um from %s to %s, %d cells (at most %.0f um)" $farthest $farthest_cell $farthest_cluster $reached_cells $target_spare_reach]
  }

  # Read registers are traced from A_DOUT through combinational cells to
  # register D pins, which needs no constraints or timing update
  set sequential [dict create]
  dict for {bank inst} $banks {
    set pending {}
    foreach iterm [$inst getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    set visited [dict create]
    set registers [dict create]
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [[$cell getMaster] isBlock] || [dict exists $spares [$cell getName]]} {
          continue
        }
        set master_name [[$cell getMaster] getName]
        if {![dict exists $sequential $master_name]} {
          dict set sequential $master_name [lib_cell_is_sequential $master_name]
        }
        if {[dict get $sequential $master_name]} {
          if {[[$load getMTerm] getName] eq "D"} {
            dict set registers [$cell getName] $cell
          }
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    # Centre of each of the bank's groups
    set groups {}
    foreach group_name [lsort -dictionary [dict keys $clusters]] {
      if {![string match "bank${bank}g*" $group_name]} {
        continue
      }
      set xs {}
      set ys {}
      foreach name [dict get $clusters $group_name] {
        set cell [$block findInst $name]
        if {$cell ne "NULL" && [$cell isPlaced]} {
          set box [$cell getBBox]
          lappend xs [$box xMin] [$box xMax]
          lappend ys [$box yMin] [$box yMax]
        }
      }
      if {[llength $xs] > 0} {
        lappend groups $group_name [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                                   [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      }
    }
    if {[llength $groups] != 3 * $spare_bank_groups} {
      record "bank $bank spare groups" 0 "[expr {[llength $groups] / 3}] of $spare_bank_groups groups placed"
      continue
    }
    if {[dict size $registers] == 0} {
      record "bank $bank spare groups" 0 "no read registers"
      continue
    }
    # Every read register to its nearest group of the same bank
    set farthest 0.0
    set farthest_name ""
    set farthest_group ""
    dict for {name cell} $registers {
      set box [$cell getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest -1
      foreach {group_name gx gy} $groups {
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
          set nearest_group $group_name
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name $name
        set farthest_group $nearest_group
      }
    }
    set farthest [um $farthest]
    record "bank $bank spare groups" [expr {$farthest <= $target_bank_group}] \
      [format "%d read registers within %.1f um of one of %d groups (at most %.0f um), farthest %s to %s" \
         [dict size $registers] $farthest $spare_bank_groups $target_bank_group $farthest_name $farthest_group]
  }
}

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

# Spares have a scan input too, but stay out of the chains and the counts.
# Spare flip-flops in use are counted as functional registers.
if {$stage in {placed final}} {
  set registers {}
  set spare_registers 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[idle_spare [$inst getName]]} {
      incr spare_registers
    } else {
      lappend registers $inst
    }
  }
  set scan_registers [llength $registers]
  set chained 0
  set chained_spares {}
  set chained_names [dict create]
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
      if {[idle_spare [$object getName]]} {
        lappend chained_spares [$object getName]
      } else {
        incr chained
        dict set chained_names [$object getName] 1
      }
      if {[clock_source [$object findITerm CLK]] ne $domain} { incr foreign }
      set last $object
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL"} { set ending "an open output at [$object getName]" ; break }
      if {$length > 100000} { set ending "loop" ; break }
    }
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
  record "registers chained" [expr {$chained == $scan_registers && $scan_registers > 0}] \
    "$chained of $scan_registers, $spare_registers spare flip-flops aside"

  set unclocked {}
  foreach inst $registers {
    if {[clock_source [$inst findITerm CLK]] ni [list $scan_clock_main $scan_clock_ring]} {
      lappend unclocked [$inst getName]
    }
  }
  record "registers clocked" [expr {[llength $unclocked] == 0 && $scan_registers > 0}] \
    "[expr {$scan_registers - [llength $unclocked]}] of $scan_registers from $scan_clock_main or $scan_clock_ring[examples $unclocked]"

  # Enable tree: every load through buffers, none over the fanout limit.
  # The clock gates' test enables hang on it too, so that capture keeps
  # each gate on its own enable.
  set enable_bterm [$block findBTerm $scan_enable_port]
  set enable_net [expr {$enable_bterm eq "NULL" ? "NULL" : [$enable_bterm getNet]}]
  set pending [list $enable_net]
  set reached 0
  set gates_reached 0
  set enabled_spares {}
  set enabled_names [dict create]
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
        if {[idle_spare [$inst getName]]} {
          lappend enabled_spares [$inst getName]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
          incr gates_reached
        } else {
          incr reached
          dict set enabled_names [$inst getName] 1
        }
      } elseif {[is_buffer_cell $inst]} {
        lappend pending [buffer_output $inst]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  record "scan enable reach" [expr {$reached == $scan_registers && $scan_registers > 0}] "$reached of $scan_registers"
  set gates 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && ![idle_spare [$inst getName]]} {
      incr gates
    }
  }
  record "clock gates on scan enable" [expr {$gates_reached == $gates && $gates > 0}] "$gates_reached of $gates"
  record "scan enable fanout" [expr {$widest <= $target_fanout}] "widest net drives $widest"
  record "spares off chains" [expr {[dict size $spares] > 0 && [llength $chained_spares] == 0 && [llength $enabled_spares] == 0}] \
    "[llength $chained_spares] in chains, [llength $enabled_spares] on the scan enable[examples [concat $chained_spares $enabled_spares]]"

  # Spare flip-flops in use: chained, clocked and on the scan enable
  if {$used_file ne ""} {
    set flops 0
    set flop_faults {}
    foreach name [dict keys $used] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        continue
      }
      incr flops
      if {![dict exists $chained_names $name]} {
        lappend flop_faults "$name in no chain"
      }
      if {$name in $unclocked} {
        lappend flop_faults "$name unclocked"
      }
      if {![dict exists $enabled_names $name]} {
        lappend flop_faults "$name off the scan enable"
      }
    }
    record "flip-flops in use" [expr {[llength $flop_faults] == 0}] \
      "$flops in use, [llength $flop_faults] faults[examples $flop_faults]"
  }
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
