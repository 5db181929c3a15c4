# ==========================================================================
# picture_placed.tcl - placed block coloured by unit
# ==========================================================================

# An error in the session with the GUI would leave it waiting for input, so
# every error ends the session with a failure
if {[catch {
  set flow_root [file normalize [file join [file dirname [info script]] ..]]
  source [file join $flow_root flow sync_refiner setup.tcl]

  # The GUI colours a module only when the module is loaded with the design.
  # A session without the GUI therefore writes the units as modules into a
  # database of its own, and a second session with the GUI draws from it.
  set units_db [flow_env PICTURE_UNITS_DB ""]
  if {$units_db eq ""} {
    flow_fail "PICTURE_UNITS_DB names no database"
  }

  # Unit of a cell from the first level of its instance path; cells that the
  # flow added at the top level have none, apart from the spares
  proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[string match spare_* $name]} {
      return "spare cells"
    }
    if {![regexp {^([^.]+)\.} $name -> stem]} {
      return ""
    }
    if {[regexp {^gen_lane\[(\d+)\]$} $stem -> lane]} {
      return "lane $lane"
    }
    if {[string match gen_gold* $stem] || $stem eq "u_gold_common"} {
      return "gold generators"
    }
    return [regsub {^u_} $stem ""]
  }

  if {![gui::enabled]} {
    set def_file [flow_env PICTURE_DEF ""]
    if {$def_file eq "" || ![file exists $def_file]} {
      flow_fail "placed DEF '$def_file' not found"
    }
    read_physical_libraries
    read_def $def_file
    set block [ord::get_db_block]

    # ------------------------------------------------------------------------
    # Units as modules
    # ------------------------------------------------------------------------
    set members [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set unit [unit_of [$inst getName]]
      if {$unit ne ""} {
        dict lappend members $unit $inst
      }
    }

    # Modules take the GUI's palette in the order they are made, so the order
    # puts unlike colours on neighbouring units
    set colour_order {
      decision_unit bank_array {lane *} {gold generators} capture_writer
      ramp_generator result_stream ring_node config_sync {spare cells}
    }
    set ordered {}
    foreach pattern $colour_order {
      set found [lsort -dictionary [lsearch -all -inline [dict keys $members] $pattern]]
      if {[llength $found] == 0} {
        flow_fail "no cells of unit '$pattern' in $def_file"
      }
      lappend ordered {*}$found
    }

    set top [$block getTopModule]
    set index 0
    foreach unit $ordered {
      set module [odb::dbModule_create $block [string map {" " _} $unit]]
      odb::dbModInst_create $top $module unit_$index
      foreach inst [dict get $members $unit] {
        $module addInst $inst
      }
      puts [format "%-16s %6d cells" $unit [llength [dict get $members $unit]]]
      incr index
    }
    foreach unit [dict keys $members] {
      if {$unit ni $ordered} {
        puts [format "%-16s %6d cells, left at the top level" $unit [llength [dict get $members $unit]]]
      }
    }

    file mkdir [file dirname $units_db]
    write_db $units_db
  } else {
    set png_file [flow_env PICTURE_PNG ""]
    if {$png_file eq ""} {
      flow_fail "PICTURE_PNG names no picture"
    }
    if {![file exists $units_db]} {
      flow_fail "unit database $units_db not found"
    }
    read_db $units_db
    set block [ord::get_db_block]
    set die [$block getDieArea]
    lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x0 die_y0 die_x1 die_y1
    set width [flow_env PICTURE_WIDTH 600]
    set margin [expr {0.06 * ($die_x1 - $die_x0)}]
    set side_margin [expr {1.5 * $margin}]
    set area [list [expr {$die_x0 - $side_margin}] [expr {$die_y0 - $margin}] \
                   [expr {$die_x1 + $side_margin}] [expr {$die_y1 + $margin}]]
    set pixel [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
    set label_size [flow_env PICTURE_LABEL_SIZE 9]

    # ------------------------------------------------------------------------
    # Display
    # ------------------------------------------------------------------------
    gui::set_display_controls "Misc/Module view" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock "Instances/Physical/Fill cell"} {
      gui::set_display_controls $control visible false
    }

    # White text over a black outline one pixel wide reads on every colour
    proc outlined_label {x y anchor text} {
      foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
        add_label -position [list [expr {$x + $dx * $::pixel}] [expr {$y + $dy * $::pixel}]] \
          -anchor $anchor -color black -size $::label_size $text
      }
      add_label -position [list $x $y] -anchor $anchor -color white -size $::label_size $text
    }

    # ------------------------------------------------------------------------
    # Unit labels
    # ------------------------------------------------------------------------
    # A unit is named in the bin of a coarse grid that holds most of its
    # cells, since some units lie in several patches. Where the name would
    # cover one placed before, the next fullest bin is taken.
    set bin [expr {($die_x1 - $die_x0) / 24.0}]
    set placed {}
    foreach module [$block getModules] {
      if {$module eq [$block getTopModule]} {
        continue
      }
      set counts [dict create]
      foreach inst [$module getInsts] {
        set box [$inst getBBox]
        set column [expr {int(([um [$box xMin]] - $die_x0) / $bin)}]
        set row [expr {int(([um [$box yMin]] - $die_y0) / $bin)}]
        dict incr counts [list $column $row]
      }
      set text [string map {_ " "} [$module getName]]
      set half_width [expr {0.4 * $label_size * [string length $text] * $pixel}]
      set half_height [expr {0.8 * $label_size * $pixel}]
      set choice ""
      foreach {cell count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 11] {
        lassign $cell column row
        set x [expr {$die_x0 + ($column + 0.5) * $bin}]
        set x [expr {min(max($x, $die_x0 + $half_width), $die_x1 - $half_width)}]
        set y [expr {$die_y0 + ($row + 0.5) * $bin}]
        set box [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
                      [expr {$x + $half_width}] [expr {$y + $half_height}]]
        set free 1
        foreach other $placed {
          if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2] &&
              [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
            set free 0
            break
          }
        }
        if {$choice eq "" || $free} {
          set choice [list $x $y $box]
        }
        if {$free} {
          break
        }
      }
      lassign $choice x y box
      lappend placed $box
      outlined_label $x $y center $text
    }

    # ------------------------------------------------------------------------
    # Banks
    # ------------------------------------------------------------------------
    dict for {bank inst} [bank_macros] {
      set box [$inst getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      outlined_label $x $y center "bank $bank"
    }

    # ------------------------------------------------------------------------
    # Pins by side
    # ------------------------------------------------------------------------
    # Each side's ports are grouped by the first word of their names and
    # named just outside the die
    set groups [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$bterm getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set gaps [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
                     south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
      set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
      regexp {^[a-z]+} [$bterm getName] word
      dict lappend groups [list $side $word] [list $x $y]
    }
    set offset [expr {0.012 * ($die_x1 - $die_x0)}]
    dict for {key points} $groups {
      lassign $key side word
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      switch $side {
        west  { set position [list [expr {$die_x0 - $offset}] $y] ; set anchor "right center" }
        east  { set position [list [expr {$die_x1 + $offset}] $y] ; set anchor "left center" }
        south { set position [list $x [expr {$die_y0 - $offset}]] ; set anchor "top center" }
        north { set position [list $x [expr {$die_y1 + $offset}]] ; set anchor "bottom center" }
      }
      outlined_label {*}$position $anchor $word
    }

    # ------------------------------------------------------------------------
    # clk trunk
    # ------------------------------------------------------------------------
    # From the clk port through the first buffer levels; a buffer is a core
    # cell with one signal input and one signal output
    proc is_buffer {inst} {
      set inputs 0
      set outputs 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        switch [$mterm getIoType] {
          INPUT  { incr inputs }
          OUTPUT { incr outputs }
        }
      }
      return [expr {$inputs == 1 && $outputs == 1}]
    }
    set trunk_levels [flow_env PICTURE_TRUNK_LEVELS 3]
    set clock_name [flow_env PICTURE_CLOCK clk]
    set clock_port [$block findBTerm $clock_name]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
      flow_fail "no net on port $clock_name"
    }
    set level_nets [list [$clock_port getNet]]
    gui::highlight_net [[$clock_port getNet] getName] 1
    set buffer_levels 0
    for {set level 1} {$level <= $trunk_levels} {incr level} {
      set next {}
      foreach net $level_nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
            continue
          }
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      if {[llength $next] == 0} {
        break
      }
      foreach net $next {
        gui::highlight_net [$net getName] 1
      }
      puts "$clock_name trunk level $level: [llength $next] buffers"
      set buffer_levels $level
      set level_nets $next
    }
    if {$buffer_levels == 0} {
      set caption "lines: $clock_name net, no tree built"
    } else {
      set caption "lines: $clock_name trunk, $buffer_levels buffer levels from the port"
    }
    outlined_label $die_x0 [expr {$die_y0 - $margin / 2}] "left center" $caption
    outlined_label $die_x1 [expr {$die_y0 - $margin / 2}] "right center" "specks of no unit: top-level cells"

    # ------------------------------------------------------------------------
    # Picture
    # ------------------------------------------------------------------------
    file mkdir [file dirname $png_file]
    save_image -area $area -width $width [file normalize $png_file]
    if {![file exists $png_file]} {
      flow_fail "no picture written to $png_file"
    }
  }
} message]} {
  puts "picture_placed: $message"
  exit 1
}
exit
