# ==========================================================================
# views_abstract.tcl - abstract LEF and supplied netlist of the layout
# ==========================================================================

source [file join [file dirname [info script]] views_setup.tcl]

read_physical_libraries
read_def $views_def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# --------------------------------------------------------------------------
# Netlist with supply ports
# --------------------------------------------------------------------------
write_verilog -include_pwr_gnd [file join $views_dir ${design}_supply.v]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# The writer gives pins, antenna figures and one obstruction over each
# layer in use; the obstructions are replaced below, and its own file is
# kept as the bad case of the abstract check
set raw_file [file join $views_dir ${design}_unmodified.lef]
write_abstract_lef -bloat_occupied_layers $raw_file

# Pin shapes by layer, from the database
set pin_shapes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_shapes [[$box getTechLayer] getName] [box_of $box]
    }
  }
}

# --------------------------------------------------------------------------
# Obstructions
# --------------------------------------------------------------------------
# Rectangles covering outer less every hole: the holes' edges cut the box
# into a grid, free cells are joined along rows and equal rows are stacked
proc cover {outer holes} {
  lassign $outer x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  set clipped {}
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    set hx1 [expr {max($hx1, $x1)}]
    set hy1 [expr {max($hy1, $y1)}]
    set hx2 [expr {min($hx2, $x2)}]
    set hy2 [expr {min($hy2, $y2)}]
    if {$hx1 < $hx2 && $hy1 < $hy2} {
      lappend clipped [list $hx1 $hy1 $hx2 $hy2]
      lappend xs $hx1 $hx2
      lappend ys $hy1 $hy2
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]

  set rects {}
  set runs_below {}
  set bottom $y1
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set low [lindex $ys $j]
    set high [lindex $ys $j+1]
    set row_holes {}
    foreach hole $clipped {
      if {[lindex $hole 1] <= $low && $high <= [lindex $hole 3]} {
        lappend row_holes $hole
      }
    }
    set runs {}
    set start ""
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set left [lindex $xs $i]
      set right [lindex $xs $i+1]
      set free 1
      foreach hole $row_holes {
        if {[lindex $hole 0] <= $left && $right <= [lindex $hole 2]} {
          set free 0
          break
        }
      }
      if {$free && $start eq ""} {
        set start $left
      } elseif {!$free && $start ne ""} {
        lappend runs [list $start $left]
        set start ""
      }
    }
    if {$start ne ""} {
      lappend runs [list $start $x2]
    }
    if {$runs ne $runs_below} {
      foreach run $runs_below {
        lappend rects [list [lindex $run 0] $bottom [lindex $run 1] $low]
      }
      set runs_below $runs
      set bottom $low
    }
  }
  foreach run $runs_below {
    lappend rects [list [lindex $run 0] $bottom [lindex $run 1] $y2]
  }
  return $rects
}

# Reserved Metal5 tracks stay open for a wire of minimum width at minimum
# spacing, so the chip can route its control nets over the block
set reserved [$tech findLayer $reserved_layer]
set channel_half [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set channels {}
foreach track [reserved_tracks] {
  lassign $track low high
  if {$low == [$die yMin]} {
    set centre $low
  } elseif {$high == [$die yMax]} {
    set centre $high
  } else {
    set centre [expr {($low + $high) / 2}]
  }
  lappend channels [list [$die xMin] [expr {$centre - $channel_half}] [$die xMax] [expr {$centre + $channel_half}]]
}

# Block metal that reaches into a channel, within spacing of the track
# though off it, stays obstructed there
set channel_step [expr {[$reserved getPitch] * $reserved_period}]
set channel_base [expr {[$die yMin] + $reserved_phase * [$reserved getPitch]}]
proc channel_intrusions {box} {
  lassign $box x1 y1 x2 y2
  set first [expr {int(floor(double($y1 - $::channel_base - $::channel_half) / $::channel_step))}]
  set last [expr {int(ceil(double($y2 - $::channel_base + $::channel_half) / $::channel_step))}]
  set found {}
  for {set k [expr {max($first, 0)}]} {$k <= $last && $k < [llength $::channels]} {incr k} {
    lassign [lindex $::channels $k] cx1 cy1 cx2 cy2
    if {$y1 < $cy2 && $cy1 < $y2} {
      lappend found [list $x1 [expr {max($y1, $cy1)}] $x2 [expr {min($y2, $cy2)}]]
    }
  }
  return $found
}

set intrusions {}
set metal_count 0
proc note_metal {box} {
  incr ::metal_count
  lappend ::intrusions {*}[channel_intrusions $box]
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach entry [wire_shapes $net] {
      lassign $entry layer box
      if {[$layer getName] eq $reserved_layer} {
        note_metal $box
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[[$via_box getTechLayer] getName] eq $reserved_layer} {
            note_metal [box_of $via_box]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq $reserved_layer} {
        note_metal [box_of $box]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq $reserved_layer} {
      set rect [$obstruction getBox]
      $transform apply $rect
      note_metal [box_of $rect]
    }
  }
}
puts "reserved channels: [llength $channels], half width [um $channel_half] um,\
      $metal_count $reserved_layer shapes, [llength $intrusions] of them within a channel"

# Layers that the writer obstructs; the chip's layer must not be among them
set raw [open $raw_file r]
set text [read $raw]
close $raw
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs_range]} {
  flow_fail "no obstructions in $raw_file"
}
set raw_obs [string range $text {*}$obs_range]
set obs_layers [regexp -all -inline {LAYER (\S+) ;} $raw_obs]
set obs_layers [lmap {match name} $obs_layers {set name}]
if {$chip_layer in $obs_layers || [dict exists $pin_shapes $chip_layer]} {
  flow_fail "the abstract has shapes on $chip_layer, which the chip owns"
}

proc micron_text {value} {
  set text [format %.3f [um $value]]
  return [string trimright [string trimright $text 0] .]
}

set obs_text "  OBS\n"
foreach name $obs_layers {
  set layer [$tech findLayer $name]
  set holes {}
  if {[dict exists $pin_shapes $name]} {
    foreach box [dict get $pin_shapes $name] {
      lappend holes [grow $box [$layer getSpacing]]
    }
  }
  if {$name eq $reserved_layer} {
    lappend holes {*}$channels
  }
  set rects [cover $die_box $holes]
  if {$name eq $reserved_layer} {
    lappend rects {*}$intrusions
  }
  append obs_text "    LAYER $name ;\n"
  foreach rect $rects {
    append obs_text "      RECT [join [lmap value $rect {micron_text $value}] { }] ;\n"
  }
  puts "obstructions on $name: [llength $rects] rectangles"
}
append obs_text "  END\n"

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
set text [string replace $text {*}$obs_range "\n$obs_text"]
set lines [lsearch -all -inline -not -regexp [split $text \n] {^#}]
set output [open [file join $views_dir $design.lef] w]
puts $output [views_banner $design.lef "#"]
puts -nonewline $output [join $lines \n]
close $output
