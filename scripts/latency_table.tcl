# ==========================================================================
# latency_table.tcl - clock check against the models' insertion delay
# ==========================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow sync_refiner setup.tcl]

set step        [flow_env LATENCY_STEP ""]
set latency_dir [flow_env LATENCY_BUILD ""]
if {$latency_dir eq ""} {
  flow_fail "LATENCY_BUILD names no folder"
}
file mkdir $latency_dir
set corners {slow typical fast}
set clocks  {clk ring_clk}

proc ns {value} {
  set text [format %.3f $value]
  if {$text eq "-0.000"} {
    return 0.000
  }
  return $text
}

proc literal {text} {
  return "``$text``"
}

proc signed {value} {
  set text [ns $value]
  if {$text eq "0.000" || [string index $text 0] eq "-"} {
    return $text
  }
  return +$text
}

proc read_text {file_name} {
  if {![file exists $file_name]} {
    flow_fail "$file_name not found"
  }
  set channel [open $file_name r]
  set text [read $channel]
  close $channel
  return $text
}

# ==========================================================================
# One corner: sink arrivals under both sets of conditions
# ==========================================================================
if {$step eq "corner"} {
  set corner [flow_env LATENCY_CORNER ""]
  set typical_libs [list \
    [file join $platform_dir lib sg13g2_stdcell_typ_1p20V_25C.lib] \
    [file join $sram_dir lib ${sram_master}_typ_1p20V_25C.lib]]
  set all_corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
  if {![dict exists $all_corner_libs $corner]} {
    flow_fail "LATENCY_CORNER must be slow, typical or fast, not '$corner'"
  }

  # ------------------------------------------------------------------------
  # Layout, parasitics and the model's constraints
  # ------------------------------------------------------------------------
  set def_file [flow_env LATENCY_DEF ""]
  if {![file exists $def_file]} {
    flow_fail "layout '$def_file' not found"
  }
  set spef_dir [flow_env LATENCY_SPEF_DIR ""]
  set prefix [dict get {slow slow_ typical typ_ fast fast_} $corner]
  set spef_files [glob -nocomplain -directory $spef_dir ${prefix}*.spef]
  if {[llength $spef_files] != 1} {
    flow_fail "expected one ${prefix}*.spef in '$spef_dir', found [llength $spef_files]"
  }
  set spef_file [lindex $spef_files 0]

  define_corners $corner
  foreach liberty [dict get $all_corner_libs $corner] {
    read_liberty -corner $corner $liberty
  }
  read_physical_libraries
  read_def $def_file
  read_spef $spef_file

  # The model is written from the mode's constraints without driving cell
  # and derates, so its tree is driven by an ideal edge
  set model_sdc [flow_env LATENCY_MODEL_SDC ""]
  set ::clock_tree_built 1
  read_constraints $model_sdc
  read_spef $spef_file

  # ------------------------------------------------------------------------
  # Sink groups
  # ------------------------------------------------------------------------
  # A sink is gated when a clock gate lies between it and the port
  set gated_nets [dict create]
  proc net_gated {net} {
    global gated_nets
    set name [$net getName]
    if {[dict exists $gated_nets $name]} {
      return [dict get $gated_nets $name]
    }
    set gated 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm GCLK] ne "NULL"} {
        set gated 1
      } elseif {[clock_stage_output $inst] ne ""} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set gated [net_gated [$input getNet]]
          }
        }
      } else {
        flow_fail "clock net $name is driven by [$inst getName], which is no clock stage"
      }
    }
    dict set gated_nets $name $gated
    return $gated
  }

  set bank_of [dict create]
  dict for {bank inst} [bank_macros] {
    dict set bank_of [$inst getName] $bank
  }

  set group_names {}
  set members [dict create]
  foreach clock $clocks {
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $bank_of $inst_name]} {
        set group "$clock SRAM bank [dict get $bank_of $inst_name]"
      } elseif {[net_gated [$iterm getNet]]} {
        set group "$clock registers behind gates"
      } else {
        set group "$clock registers, ungated"
      }
      dict lappend members $group $pin
      dict lappend members "$clock every sink" $pin
    }
  }
  foreach clock $clocks {
    foreach bank [lsort -integer [dict keys [bank_macros]]] {
      lappend group_names "$clock SRAM bank $bank"
    }
    lappend group_names "$clock registers behind gates" "$clock registers, ungated" "$clock every sink"
  }
  set group_names [lmap group $group_names {expr {[dict exists $members $group] ? $group : [continue]}}]
  foreach bank [dict keys [bank_macros]] {
    if {![dict exists $members "clk SRAM bank $bank"]} {
      flow_fail "the clock pin of bank $bank is no clk sink"
    }
  }

  # ------------------------------------------------------------------------
  # Arrivals
  # ------------------------------------------------------------------------
  proc arrival {pin property} {
    set time [get_property $pin $property]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      flow_fail "no $property at [get_full_name $pin]"
    }
    return $time
  }

  # Insertion delay of each edge: the arrival less the edge at the port,
  # which without a driver is the clock's own edge
  proc edge_times {clock} {
    set port [sta::find_pin $clock]
    set period [get_property [get_clocks $clock] period]
    set rise [arrival $port arrival_max_rise]
    set fall [arrival $port arrival_max_fall]
    return [list $rise $fall $period]
  }

  # {count min min_pin max max_pin mean} of one property over pins
  proc spread {pins property offset} {
    set low 1e9
    set high -1e9
    set sum 0.0
    foreach pin $pins {
      set time [expr {[arrival $pin $property] - $offset}]
      set sum [expr {$sum + $time}]
      if {$time < $low} {
        set low $time
        set low_pin [get_full_name $pin]
      }
      if {$time > $high} {
        set high $time
        set high_pin [get_full_name $pin]
      }
    }
    return [list [llength $pins] $low $low_pin $high $high_pin [expr {$sum / [llength $pins]}]]
  }

  set lines {}
  lappend lines [list layout $def_file [lindex [exec sha256sum $def_file] 0]]
  lappend lines [list session $corner $spef_file]

  # Writer's conditions: ideal edge at the port, rise and fall
  foreach clock $clocks {
    lassign [edge_times $clock] rise fall period
    if {abs($rise) > 1e-9 || abs($fall - $period / 2.0) > 1e-9} {
      flow_fail "$clock does not start at its own edges without a driver ($rise, $fall ns)"
    }
  }
  foreach group $group_names {
    set clock [lindex $group 0]
    lassign [edge_times $clock] rise fall
    lappend lines [list writer $group rise {*}[spread [dict get $members $group] arrival_max_rise $rise]]
    lappend lines [list writer $group fall {*}[spread [dict get $members $group] arrival_max_fall $fall]]
  }

  # The clock check's conditions: the mode's own driving cell at the
  # ports, the late rising arrival, no derates
  set mode_sdc [read_text [flow_env LATENCY_MODE_SDC ""]]
  if {[regexp -line {^\s*set_clock_latency\s} $mode_sdc]} {
    flow_fail "the mode's constraints set a clock latency, which the model's conditions leave out"
  }
  set drivers [lsearch -all -inline -regexp [split $mode_sdc \n] {^\s*set_driving_cell\s}]
  if {[llength $drivers] == 0} {
    flow_fail "no set_driving_cell in the mode's constraints"
  }
  foreach driver $drivers {
    uplevel #0 $driver
  }
  read_spef $spef_file
  # The driver's delay shows at the loads of the port's net, where the
  # timer lumps it with the wire; the port itself keeps the clock's edge
  foreach clock $clocks {
    set port [sta::find_pin $clock]
    set loads [lsearch -all -inline -not -exact [get_pins -of_objects [get_nets $clock]] $port]
    if {[llength $loads] == 0} {
      flow_fail "the net of port $clock has no load"
    }
    set driver [tcl::mathfunc::max {*}[lmap pin $loads {arrival $pin arrival_max_rise}]]
    lappend lines [list port $clock $driver [arrival $port slew_max_rise]]
  }
  foreach group $group_names {
    lappend lines [list check $group rise {*}[spread [dict get $members $group] arrival_max_rise 0.0]]
  }

  set part_file [file join $latency_dir latency_$corner.txt]
  set channel [open $part_file w]
  puts $channel [join $lines \n]
  close $channel
  puts "wrote $part_file"
  exit 0
}

if {$step ne "document"} {
  flow_fail "LATENCY_STEP must be corner or document, not '$step'"
}

# ==========================================================================
# Document
# ==========================================================================
set doc_file  [flow_env LATENCY_DOC ""]
set views_dir [flow_env LATENCY_VIEWS ""]
set check_dir [flow_env LATENCY_CHECKS ""]
if {$doc_file eq ""} {
  flow_fail "LATENCY_DOC names no document"
}

# --------------------------------------------------------------------------
# Sessions of the corners
# --------------------------------------------------------------------------
set results [dict create]
set layouts {}
foreach corner $corners {
  set part_file [file join $latency_dir latency_$corner.txt]
  set result [dict create]
  foreach entry [split [string trim [read_text $part_file]] \n] {
    if {[catch {llength $entry} count] || $count == 0} {
      flow_fail "unparsed line in $part_file: '$entry'"
    }
    set fields [lrange $entry 1 end]
    switch -- [lindex $entry 0] {
      layout  { set expected 2 ; set key layout }
      session { set expected 2 ; set key session }
      port    { set expected 3 ; set key [list port [lindex $fields 0]] }
      writer - check {
        set expected 8
        set key [list [lindex $entry 0] [lindex $fields 0] [lindex $fields 1]]
      }
      default { flow_fail "unparsed line in $part_file: '$entry'" }
    }
    if {$count - 1 != $expected} {
      flow_fail "unparsed line in $part_file: '$entry'"
    }
    dict set result $key $fields
  }
  foreach key {layout session {port clk} {port ring_clk} {check {clk every sink} rise} {writer {clk every sink} rise}} {
    if {![dict exists $result $key]} {
      flow_fail "$part_file holds no $key line"
    }
  }
  lappend layouts [dict get $result layout]
  dict set results $corner $result
}
if {[llength [lsort -unique $layouts]] != 1} {
  flow_fail "the corners come from different layouts"
}
lassign [lindex $layouts 0] layout checksum
# The record names the layout from the checkout's root where it lies inside
if {[string first "$flow_root/" $layout] == 0} {
  set layout [string range $layout [string length "$flow_root/"] end]
}
set def_file [flow_env LATENCY_DEF ""]
if {![file exists $def_file] || [lindex [exec sha256sum $def_file] 0] ne $checksum} {
  flow_fail "the corners were timed on another layout than '$def_file'"
}

# Groups in the order of the first corner
set group_names {}
dict for {key fields} [dict get $results slow] {
  if {[lindex $key 0] eq "check"} {
    lappend group_names [lindex $key 1]
  }
}

# --------------------------------------------------------------------------
# The clock check's own report
# --------------------------------------------------------------------------
# Its figures must be those of the check conditions above
set check_figures [dict create]
foreach corner $corners {
  set report_file [file join $check_dir clocks_$corner.rpt]
  set text [read_text $report_file]
  foreach clock $clocks {
    set number {([0-9]+\.[0-9]+)}
    if {![regexp -line "^$clock\\s+(\[0-9\]+)\\s+\[0-9\]+\\s+$number\\s+$number\\s+$number\\s" $text -> sinks low high]} {
      flow_fail "no line of $clock in $report_file"
    }
    lassign [dict get $results $corner [list check "$clock every sink" rise]] group edge count own_low - own_high
    if {$sinks != $count || abs($low - $own_low) > 0.0015 || abs($high - $own_high) > 0.0015} {
      flow_fail "the clock check gives $clock $sinks sinks $low to $high ns at $corner, this session $count sinks\
                 [ns $own_low] to [ns $own_high] ns"
    }
    dict set check_figures $corner $clock [list $low $high]
  }
}

# --------------------------------------------------------------------------
# Insertion delay in the models
# --------------------------------------------------------------------------
proc interpolate {index values slew} {
  set last [expr {[llength $index] - 1}]
  for {set position 0} {$position < $last - 1} {incr position} {
    if {$slew <= [lindex $index [expr {$position + 1}]]} {
      break
    }
  }
  set low [lindex $index $position]
  set high [lindex $index [expr {$position + 1}]]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values $position] + $share * ([lindex $values [expr {$position + 1}]] - [lindex $values $position])}]
}

# {index rise_values fall_values} of min_ or max_clock_tree_path of a pin
proc tree_path {text library clock side} {
  set pattern [string map [list CLOCK $clock] {\n(\s*)pin\("CLOCK"\) \{\n}]
  if {![regexp $pattern $text match indent]} {
    flow_fail "$library has no pin $clock"
  }
  set start [string first $match $text]
  set finish [string first "\n$indent\}\n" $text $start]
  set pin_text [string range $text $start $finish]
  set pattern [string map [list SIDE $side] \
    {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\((\w+)\) \{\s*values\("([^"]+)"\);}]
  if {![regexp $pattern $pin_text -> rise_template rise_values fall_template fall_values]} {
    flow_fail "$library carries no ${side}_clock_tree_path at $clock"
  }
  if {$rise_template ne $fall_template} {
    flow_fail "$library gives the rise and fall of ${side}_clock_tree_path at $clock different templates"
  }
  set pattern [string map [list TEMPLATE $rise_template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    flow_fail "$library has no template $rise_template"
  }
  set index [split $index ,]
  set rise [split $rise_values ,]
  set fall [split $fall_values ,]
  if {[llength $rise] != [llength $index] || [llength $fall] != [llength $index] || [lindex $index 0] != 0} {
    flow_fail "$library: ${side}_clock_tree_path at $clock does not fit its template from zero slew"
  }
  return [list $index $rise $fall]
}

set models [dict create]
foreach corner $corners {
  set library [file join $views_dir sync_refiner_$corner.lib]
  set text [read_text $library]
  foreach clock $clocks {
    foreach side {min max} {
      dict set models $corner $clock $side [tree_path $text [file tail $library] $clock $side]
    }
  }
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
proc group_figures {corner kind group edge} {
  lassign [dict get $::results $corner [list $kind $group $edge]] - - count low low_pin high high_pin mean
  return [list $count $low $low_pin $high $high_pin $mean]
}

proc short_pin {pin} {
  regsub {^u_bank_array\.gen_bank\[(\d+)\]\.u_bank\.u_macro/} $pin {bank \1 } pin
  return $pin
}

# ==========================================================================
# Document text
# ==========================================================================
if {[catch {exec git -C $flow_root rev-parse --short HEAD} commit]} {
  set commit "no commit"
} elseif {![catch {exec git -C $flow_root status --porcelain --untracked-files=no} changes] && $changes ne ""} {
  append commit " with local changes"
}
set session_spef [lindex [dict get $results slow session] 1]

proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %- $width s}] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc heading {title mark} {
  return "$title\n[string repeat $mark [string length $title]]\n"
}

# Whether the model's rising arcs at zero slew cover a group's sinks, to
# 1 ps, and which group sets them
proc coverage {corner group} {
  set clock [lindex $group 0]
  set model_low [lindex [dict get $::models $corner $clock min] 1 0]
  set model_high [lindex [dict get $::models $corner $clock max] 1 0]
  lassign [group_figures $corner writer $group rise] - low - high
  set notes {}
  if {$low < $model_low - 0.001 || $high > $model_high + 0.001} {
    return "NOT covered: the model misses these sinks"
  }
  if {![string match "* every sink" $group]} {
    if {abs($low - $model_low) <= 0.001} {
      lappend notes "sets the model's min"
    }
    if {abs($high - $model_high) <= 0.001} {
      lappend notes "sets the model's max"
    }
  }
  return [join $notes ", "]
}
set differences [dict create]

set text {}
set title "Clock insertion delay of the models against the clock check"
lappend text [string repeat = [string length $title]]
lappend text $title
lappend text [string repeat = [string length $title]]
lappend text ""
lappend text "This record is generated by scripts/latency_table.tcl through"
lappend text "``make latency-table`` and is rewritten by every run, so it is not edited"
lappend text "by hand. The run read the layout ``$layout`` (SHA-256"
lappend text "[string range $checksum 0 15]), its sign-off parasitics (such as"
lappend text "``[file tail $session_spef]``) and the functional models in ``$views_dir``,"
lappend text "with the checkout at commit $commit."
lappend text ""
lappend text ".. sectnum::"
lappend text ""

# --------------------------------------------------------------------------
# Conditions
# --------------------------------------------------------------------------
lappend text [heading "Conditions" =]
lappend text "The functional models carry the insertion delay of clk and ring_clk as"
lappend text "min_clock_tree_path and max_clock_tree_path arcs, each a table of rise"
lappend text "and fall against the slew at the port. The model writer takes them from"
lappend text "the layout under the model's constraints, which leave out the driving cell"
lappend text "and the derates, so the port is driven by an ideal edge. The clock check"
lappend text "(scripts/clock_report.tcl) reads the functional constraints with their"
lappend text "driving cell and takes the late rising arrival at every register and SRAM"
lappend text "clock pin without derates. Both are timed here on the same layout and"
lappend text "parasitics, once under each set of conditions, and the clock check's own"
lappend text "report of the same run must agree with the second set to 1.5 ps. The"
lappend text "differences are given in the table below."
lappend text ""
set rows {}
lappend rows [list "Driver at the port" "none, ideal edge" "sg13g2_buf_4 of the constraints"]
lappend rows [list "Slew at the port" "table index, 0 at the first entry" "that of the driver"]
lappend rows [list "Edges" "rise and fall, each its own table" "rise"]
lappend rows [list "Derates" "none" "none"]
lappend rows [list "Sinks" "every register and SRAM clock pin" "the same"]
lappend rows [list "Parasitics" "the views' SPEF" "sign-off's with CLOCK_SPEF_DIR, else nominal extraction"]
lappend text [rst_table {Term Model "Clock check"} $rows]
lappend text ""

# --------------------------------------------------------------------------
# Groups by corner
# --------------------------------------------------------------------------
lappend text [heading "Arrival by sink group" =]
lappend text "Each group's earliest and latest rising arrival under the clock check's"
lappend text "conditions is set against the same sinks under the writer's conditions, the"
lappend text "figure that the model would carry for those sinks alone. Difference is check"
lappend text "less model. The SRAM rows are the clock pins of the nine banks, which the"
lappend text "tree schedules ahead of their read registers through their own padded"
lappend text "branches. The registers behind gates are those below a clock gate cell."
lappend text ""
foreach corner $corners {
  lappend text [heading "[string totitle $corner] corner" -]
  lappend text "The arrivals at the $corner corner are given in the table below, in ns."
  lappend text ""
  set rows {}
  foreach group $group_names {
    lassign [group_figures $corner check $group rise] count check_low - check_high
    lassign [group_figures $corner writer $group rise] - writer_low - writer_high
    set label [regsub {^(\S+) } $group {\1, }]
    set note [coverage $corner $group]
    dict lappend differences "$corner [lindex $group 0]" [expr {$check_low - $writer_low}] [expr {$check_high - $writer_high}]
    if {$count == 1} {
      lappend rows [list $label $count [ns $check_low] "" [ns $writer_low] "" [signed [expr {$check_low - $writer_low}]] "" $note]
    } else {
      lappend rows [list $label $count [ns $check_low] [ns $check_high] [ns $writer_low] [ns $writer_high] \
                      [signed [expr {$check_low - $writer_low}]] [signed [expr {$check_high - $writer_high}]] $note]
    }
  }
  lappend text [rst_table {Group Sinks "Check min" "Check max" "Model min" "Model max" "Diff. min" "Diff. max" Notes} $rows]
  lappend text ""
}

# --------------------------------------------------------------------------
# The models' own figures
# --------------------------------------------------------------------------
lappend text [heading "Figures in the models" =]
lappend text "The table below gives each model's arcs at zero slew beside the flat"
lappend text "figure over every sink under the writer's conditions, and the sink that"
lappend text "sets it. Difference is model less flat."
lappend text ""
set rows {}
set largest_gap 0.0
foreach corner $corners {
  foreach clock $clocks {
    foreach side {min max} {
      lassign [dict get $models $corner $clock $side] index rise_values fall_values
      foreach edge {rise fall} values [list $rise_values $fall_values] {
        lassign [group_figures $corner writer "$clock every sink" $edge] - low low_pin high high_pin
        set flat [expr {$side eq "min" ? $low : $high}]
        set flat_pin [expr {$side eq "min" ? $low_pin : $high_pin}]
        set gap [expr {[lindex $values 0] - $flat}]
        set largest_gap [expr {max($largest_gap, abs($gap))}]
        lappend rows [list $corner $clock "$side $edge" [format %.4f [lindex $values 0]] [format %.4f $flat] \
                        [format %+.4f $gap] [literal [short_pin $flat_pin]]]
      }
    }
  }
}
lappend text [rst_table {Corner Clock Arc "Model (ns)" "Flat (ns)" "Difference" "Sink"} $rows]
lappend text ""
lappend text "The models match flat timing under their own conditions to"
lappend text "[format %.1f [expr {$largest_gap * 1000.0}]] ps at most, although flat timing here reads sign-off's"
lappend text "parasitics and the models were written from the views' own extraction. Rise and fall"
lappend text "are separate arcs, and the fall arcs give the falling edge of the clock."
lappend text "At slow the clk arcs at zero slew run from"
lassign [dict get $models slow clk min] - rise_low fall_low
lassign [dict get $models slow clk max] - rise_high fall_high
lappend text "[format %.3f [lindex $rise_low 0]] to [format %.3f [lindex $rise_high 0]] ns rising and"
lappend text "[format %.3f [lindex $fall_low 0]] to [format %.3f [lindex $fall_high 0]] ns falling, so a range"
lappend text "from [format %.3f [lindex $fall_low 0]] to [format %.3f [lindex $rise_high 0]] ns takes one end from each edge."
lappend text ""

# --------------------------------------------------------------------------
# Reconciliation
# --------------------------------------------------------------------------
lappend text [heading "Reconciliation" =]
lappend text "A chip that drives the clock pin like the constraints' driving cell sees"
lappend text "the driver's own delay to the port and then the model's rising arc at the"
lappend text "slew that the driver gives. The table below adds the two and sets the sum"
lappend text "against the clock check. Residual is check less the sum."
lappend text ""
set rows {}
set largest_residual 0.0
foreach corner $corners {
  foreach clock $clocks {
    lassign [dict get $results $corner [list port $clock]] - driver_delay port_slew
    lassign [dict get $check_figures $corner $clock] check_low check_high
    foreach side {min max} check [list $check_low $check_high] {
      lassign [dict get $models $corner $clock $side] index rise_values
      set model_rise [interpolate $index $rise_values $port_slew]
      set sum [expr {$driver_delay + $model_rise}]
      set residual [expr {$check - $sum}]
      set largest_residual [expr {max($largest_residual, abs($residual))}]
      lappend rows [list $corner $clock $side [format %.4f [lindex $rise_values 0]] [format %.4f $port_slew] \
                      [format %.4f $model_rise] [format %.4f $driver_delay] [format %.4f $sum] [ns $check] \
                      [format %+.4f $residual]]
    }
  }
}
lappend text [rst_table {Corner Clock Side "Zero slew" "Port slew" "At slew" "Driver" "Sum" "Check" "Residual"} $rows]
lappend text ""
lappend text "The sum matches the clock check to [format %.1f [expr {$largest_residual * 1000.0}]] ps at most. Under the"
lappend text "driving cell the timer lumps the wire from the port to the root buffer into"
lappend text "the driver's delay, while the model's arc holds it too, so the sum counts"
lappend text "that wire twice. The residual was not broken down further."
lappend text ""

# --------------------------------------------------------------------------
# Findings
# --------------------------------------------------------------------------
lappend text [heading "Findings" =]
set spreads {}
dict for {key values} $differences {
  lappend spreads [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
set uncovered [regexp -all {NOT covered} [join $text \n]]
lappend text "The findings are listed below."
lappend text ""
set sram_first [lmap corner $corners {
  lassign [group_figures $corner writer "clk every sink" rise] - - low_pin
  expr {[string match */A_CLK $low_pin] ? $corner : [continue]}
}]
if {$uncovered == 0} {
  lappend text "- The models count every register and SRAM clock pin, through the"
  lappend text "  padded bank branches and the clock gates, and no group lies outside"
  lappend text "  their arcs."
} else {
  lappend text "- The models miss $uncovered of the groups above, marked NOT covered, so"
  lappend text "  their arcs are wrong for those sinks."
}
if {[llength $sram_first] > 0} {
  set where [expr {[llength $sram_first] == [llength $corners] ? "every corner" : "the [join $sram_first { and }] corner"}]
  lappend text "- The earliest rising clk sink is an SRAM clock pin at $where."
  lappend text "  The tree schedules the bank clock pins"
  lappend text "  ahead of their read registers on purpose, so they set the models' min."
}
lappend text "- Within one clock and corner the clock check lies the same amount above"
lappend text "  the writer's figure for every group, to"
lappend text "  [format %.2f [expr {[tcl::mathfunc::max {*}$spreads] * 1000.0}]] ps. The whole difference therefore arises at the port,"
lappend text "  from the constraints' driving cell, whose delay and slew the"
lappend text "  reconciliation above accounts for."
lappend text "- Neither side applies derates or a set_clock_latency, and both read the"
lappend text "  same parasitics here. Run without CLOCK_SPEF_DIR, the clock check"
lappend text "  extracts the layout itself at nominal RC, so its figures are then not"
lappend text "  comparable with the models'."
lappend text "- A chip that balances its tree to the block takes the rising arcs at the"
lappend text "  slew of its own clock net. Their spread, the model's max less its min, is"
lappend text "  the block's own skew and includes the lead of the SRAM clock pins."
lappend text ""

set channel [open $doc_file w]
puts $channel [join $text \n]
close $channel
puts "wrote $doc_file"
