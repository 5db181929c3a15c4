# ==========================================================================
# path_report.tcl - worst setup and hold paths by unit
# ==========================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow sync_refiner setup.tcl]

set step       [flow_env PATHS_STEP ""]
set path_count [flow_env PATHS_COUNT 5]
set paths_dir  [flow_env PATHS_BUILD ""]
if {$paths_dir eq ""} {
  flow_fail "PATHS_BUILD names no folder"
}
file mkdir $paths_dir

# --------------------------------------------------------------------------
# Text helpers
# --------------------------------------------------------------------------
proc literal {text} {
  return "``$text``"
}

proc ns {value} {
  set text [format %.3f $value]
  if {$text eq "-0.000"} {
    return 0.000
  }
  return $text
}

# reStructuredText simple table; every row must fill the first column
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

# Unit of an instance or pin: its hierarchical path without the cell's own
# name; ports stand for themselves
proc unit_of {name kind} {
  if {$kind eq "port"} {
    return $name
  }
  regsub {/[^/]*$} $name "" instance
  if {[regexp {^(.*)\.[^.]*$} $instance -> unit]} {
    return $unit
  }
  return "top level"
}

# --------------------------------------------------------------------------
# Reading the timer's report
# --------------------------------------------------------------------------
# Paths as the timer prints them with -format full_clock_expanded and
# -fields input_pin. Every line of a path must be understood, or the report
# is not used at all.
proc parse_paths {file_name} {
  set channel [open $file_name r]
  set lines [split [read $channel] \n]
  close $channel

  set number {-?[0-9]+\.[0-9]+}
  set paths {}
  set path {}
  set section ""
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?$} $line -> name detail]} {
      set path [dict create start $name start_kind [expr {[string match "input port*" $detail] ? "port" : "cell"}] \
                  arrival_rows {} required_rows {} group "" type "" end "" end_kind cell]
      set section header
      continue
    }
    if {$path eq ""} {
      continue
    }
    if {[regexp {^Endpoint: (\S+)(?: \((.*)\))?$} $line -> name detail]} {
      dict set path end $name
      if {[string match "output port*" $detail]} {
        dict set path end_kind port
      }
      continue
    }
    if {[regexp {^Path Group: (.*)$} $line -> group]} {
      dict set path group $group
      continue
    }
    if {[regexp {^Path Type: (max|min)$} $line -> type]} {
      dict set path type $type
      set section arrival
      continue
    }
    if {[regexp "^\\s*($number)\\s+data arrival time$" $line -> time]} {
      if {$section eq "arrival"} {
        dict set path arrival $time
        set section required
      }
      continue
    }
    if {[regexp "^\\s*($number)\\s+data required time$" $line -> time]} {
      if {$section eq "required"} {
        dict set path required $time
        set section summary
      }
      continue
    }
    if {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
      dict set path slack $slack
      lappend paths $path
      set path {}
      continue
    }
    if {$section ni {arrival required}} {
      continue
    }
    if {[string trim $line] eq "" || [regexp {^\s*(Delay\s+Time\s+Description|-+)\s*$} $line]} {
      continue
    }
    if {[regexp "^\\s*($number)\\s+($number)\\s+(\\^|v)\\s+(\\S+) \\((\[^()\]+)\\)$" $line -> delay time edge pin cell]} {
      dict lappend path ${section}_rows [list pin $delay $time $edge $pin $cell]
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(?:(?:\\^|v)\\s+)?(\[a-z_\].*\\S)\\s*$" $line -> delay time label]} {
      dict lappend path ${section}_rows [list label $delay $time "" $label ""]
    } else {
      flow_fail "unparsed line in $file_name: '$line'"
    }
  }
  if {$path ne ""} {
    flow_fail "path to [dict get $path end] in $file_name ends without a slack"
  }
  return $paths
}

# Splits a path into clock latencies, data stages and the terms of the
# required time, and checks that the terms add up to the printed times
proc analyse_path {path} {
  set rows [dict get $path arrival_rows]
  set launch_edge ""
  set data_first ""
  set input_delay 0.0
  set index 0
  foreach row $rows {
    lassign $row kind delay time edge name
    if {$kind eq "label" && [regexp {^clock \S+ \((rise|fall) edge\)$} $name]} {
      set launch_edge $time
    } elseif {$kind eq "label" && $name eq "input external delay"} {
      set input_delay $delay
      set latency_end [expr {$index - 1}]
      set data_first [expr {$index + 1}]
      break
    } elseif {$kind eq "pin" && [dict get $path start_kind] eq "cell"
              && [string first "[dict get $path start]/" $name] == 0} {
      set latency_end $index
      set data_first [expr {$index + 1}]
      break
    }
    incr index
  }
  if {$data_first eq ""} {
    flow_fail "no start of the data path to [dict get $path end]"
  }
  # A bound set with -ignore_clock_latency prints the launch clock without its edge
  set launch_edge_time [expr {$launch_edge eq "" ? 0.0 : $launch_edge}]
  set launch_latency [expr {$latency_end < 0 ? 0.0 : [lindex $rows $latency_end 2] - $launch_edge_time}]

  # Data stages: a load pin carries the wire delay into its cell, the next
  # pin of the same instance the delay through the cell
  set stages {}
  set cell_delay 0.0
  set wire_delay 0.0
  foreach row [lrange $rows $data_first end] {
    lassign $row kind delay time edge name cell
    if {$kind ne "pin"} {
      flow_fail "unexpected line '$name' in the data path to [dict get $path end]"
    }
    set instance [expr {$cell in {in out} ? $name : [regsub {/[^/]*$} $name ""]}]
    if {[llength $stages] == 0} {
      set cell_delay [expr {$cell_delay + $delay}]
      set first_pins [list $name]
      if {[dict get $path start_kind] eq "cell"} {
        set first_pins [list [lindex $rows $latency_end 4] $name]
      }
      lappend stages [dict create instance $instance cell $cell wire "" delay $delay arrival $time \
                        shown $first_pins pins [list $name] edges [list $edge]]
    } elseif {$instance eq [dict get [lindex $stages end] instance]} {
      set cell_delay [expr {$cell_delay + $delay}]
      set stage [lindex $stages end]
      dict set stage delay $delay
      dict set stage arrival $time
      dict lappend stage shown $name
      dict lappend stage pins $name
      dict lappend stage edges $edge
      lset stages end $stage
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
      lappend stages [dict create instance $instance cell $cell wire $delay delay "" arrival $time \
                        shown [list $name] pins [list $name] edges [list $edge]]
    }
  }
  set end_pin [lindex [dict get [lindex $stages end] pins] end]

  # Required time
  set capture_edge ""
  set bound ""
  set capture_latency 0.0
  set uncertainty 0.0
  set crpr 0.0
  set check_time 0.0
  set check ""
  set output_delay 0.0
  set clock_end ""
  foreach row [dict get $path required_rows] {
    lassign $row kind delay time edge name
    if {$kind eq "pin"} {
      set clock_end $time
      continue
    }
    switch -regexp -matchvar match -- $name {
      {^clock \S+ \((rise|fall) edge\)$} { set capture_edge $time }
      {^clock source latency$}           { }
      {^(max|min)_delay$}                { set bound $delay ; set capture_edge $time }
      {^clock uncertainty$}              { set uncertainty $delay }
      {^clock reconvergence pessimism$}  { set crpr $delay }
      {^output external delay$}          { set output_delay $delay ; set check "output delay" }
      {^library (\S+) time$}             { set check_time $delay ; set check [lindex $match 1] }
      {^clock gating (\S+) time$}        { set check_time $delay ; set check "gating [lindex $match 1]" }
      default {
        flow_fail "unknown term '$name' in the required time of the path to [dict get $path end]"
      }
    }
  }
  if {$capture_edge eq ""} {
    flow_fail "no capture edge or bound on the path to [dict get $path end]"
  }
  if {$clock_end ne ""} {
    set capture_latency [expr {$clock_end - $capture_edge}]
  }

  # The terms must give back the printed times
  set arrival [expr {$launch_edge_time + $launch_latency + $input_delay + $cell_delay + $wire_delay}]
  set required [expr {$capture_edge + $capture_latency + $uncertainty + $crpr + $check_time + $output_delay}]
  set slack [expr {[dict get $path type] eq "max" ? $required - $arrival : $arrival - $required}]
  set tolerance [expr {2e-6 * ([llength $rows] + [llength [dict get $path required_rows]])}]
  foreach {term total} [list $arrival arrival $required required $slack slack] {
    if {abs($term - [dict get $path $total]) > $tolerance} {
      flow_fail "the $total time of the path to [dict get $path end] is not the sum of its terms"
    }
  }

  return [dict merge $path [dict create \
    launch_edge $launch_edge_time launch_latency $launch_latency input_delay $input_delay \
    cell_delay $cell_delay wire_delay $wire_delay stages $stages end_pin $end_pin \
    capture_edge $capture_edge bound $bound capture_latency $capture_latency \
    uncertainty $uncertainty crpr $crpr check_time $check_time check $check \
    output_delay $output_delay]]
}

# --------------------------------------------------------------------------
# Document
# --------------------------------------------------------------------------
# The last step joins the corners' sections, which must come from the
# same layout
if {$step eq "document"} {
  set doc_file [flow_env PATHS_DOC ""]
  if {$doc_file eq ""} {
    flow_fail "PATHS_DOC names no document"
  }
  set layouts {}
  set sections {}
  foreach part {setup hold} {
    set part_file [file join $paths_dir worst_paths_$part.rst]
    if {![file exists $part_file]} {
      flow_fail "section $part_file not found; run the $part step first"
    }
    set channel [open $part_file r]
    set text [read $channel]
    close $channel
    if {![regexp {^\.\. layout (\S+) (\S+)\n} $text -> layout checksum]} {
      flow_fail "section $part_file names no layout"
    }
    lappend layouts [list $layout $checksum]
    lappend sections [regsub {^\.\. layout [^\n]*\n} $text ""]
  }
  if {[lindex $layouts 0] ne [lindex $layouts 1]} {
    flow_fail "the setup and hold sections come from different layouts"
  }
  lassign [lindex $layouts 0] layout checksum
  if {[catch {exec git -C $flow_root rev-parse --short HEAD} commit]} {
    set commit "no commit"
  } elseif {![catch {exec git -C $flow_root status --porcelain --untracked-files=no} changes] && $changes ne ""} {
    append commit " with local changes"
  }

  # Thinnest hold and removal of each mode and corner
  set modes {func shift}
  set corners {slow typical fast}
  set thinnest [dict create]
  foreach mode $modes {
    foreach corner $corners {
      set part_file [file join $paths_dir thinnest_${mode}_$corner.txt]
      if {![file exists $part_file]} {
        flow_fail "result $part_file not found; run the thinnest step of mode $mode at $corner first"
      }
      set channel [open $part_file r]
      set entries [split [string trim [read $channel]] \n]
      close $channel
      set result [dict create]
      foreach entry $entries {
        if {[catch {llength $entry}] || [llength $entry] == 0} {
          flow_fail "unparsed line in $part_file: '$entry'"
        }
        set key [lindex $entry 0]
        set fields [lrange $entry 1 end]
        switch $key {
          layout  { set expected 2 }
          session { set expected 4 }
          worst   { set expected 1 }
          signoff { set expected 2 }
          hold - removal {
            set expected [expr {$fields eq "none" ? 1 : 5}]
            if {$expected == 5 && ![string is double -strict [lindex $fields 0]]} {
              flow_fail "unparsed slack in $part_file: '$entry'"
            }
          }
          default { flow_fail "unparsed line in $part_file: '$entry'" }
        }
        if {[llength $fields] != $expected || [dict exists $result $key]} {
          flow_fail "unparsed line in $part_file: '$entry'"
        }
        dict set result $key $fields
      }
      foreach key {layout session hold removal worst signoff} {
        if {![dict exists $result $key]} {
          flow_fail "$part_file holds no $key line"
        }
      }
      if {[dict get $result layout] ne [list $layout $checksum]} {
        flow_fail "$part_file comes from another layout than the setup and hold sections"
      }
      if {[dict get $result hold] eq "none"} {
        flow_fail "$part_file holds no hold check"
      }
      dict set thinnest $mode $corner $result
    }
  }

  set title "Worst setup and hold paths"
  set doc [open $doc_file w]
  puts $doc [string repeat = [string length $title]]
  puts $doc $title
  puts $doc [string repeat = [string length $title]]
  puts $doc ""
  puts $doc "This record is generated by scripts/path_report.tcl through"
  puts $doc "``make path-report`` and is rewritten by every run, so it is not edited by"
  puts $doc "hand. The run read the layout [literal $layout] (SHA-256"
  puts $doc "[string range $checksum 0 15]) with the checkout at commit $commit."
  puts $doc ""
  puts $doc ".. sectnum::"
  puts $doc ""
  puts $doc "Analysis"
  puts $doc "========"
  puts $doc ""
  puts $doc "The block is timed flat, one corner a session, with the parasitics of"
  puts $doc "the sign-off run and the constraints that sign-off reads for the mode,"
  puts $doc "the speed grade's file first. They are read after the clock tree, so"
  puts $doc "clocks are propagated and the port budgets count from the tree's mean"
  puts $doc "arrival. The derates of the constraints apply. The worst setup and hold"
  puts $doc "paths are those of mode func, and each is timed a second time without"
  puts $doc "derates to show their share. Every endpoint appears once, with its worst"
  puts $doc "path. A unit is the instance path of the start or end register without"
  puts $doc "the register's own name, and a port stands for itself. Recovery and"
  puts $doc "removal checks on the resets are left out of these lists and appear in"
  puts $doc "the slack of their path group. The thinnest hold and removal checks of"
  puts $doc "both modes at every corner are given in the last section."
  puts $doc ""
  puts $doc "Times are in ns. In each path's budget the arrival terms add up to the"
  puts $doc "data arrival time and the required terms to the data required time, and"
  puts $doc "the derate column gives how much of each term the derates make. The clock"
  puts $doc "latency of a port is that of the register whose clock pin its budget"
  puts $doc "refers to."
  puts $doc ""
  puts -nonewline $doc [join $sections \n]

  # Section of the thinnest checks
  set title "Thinnest hold and removal by mode and corner"
  puts $doc ""
  puts $doc $title
  puts $doc [string repeat = [string length $title]]
  puts $doc ""
  set example [dict get $thinnest shift fast session]
  puts $doc "Each mode is timed at the slow, typical and fast corners with the"
  puts $doc "constraints of sign-off's mode list (in mode shift"
  puts $doc "[join [lmap file [lindex $example 3] {literal $file}] " and "]) and the"
  puts $doc "corner's parasitics from the same sign-off run. Hold is checked at the"
  puts $doc "data, scan and enable pins of registers, clock gates and SRAM inputs, and"
  puts $doc "removal at the asynchronous resets. Hold at the output ports is reported"
  puts $doc "apart by sign-off and is left out of both. The thinnest hold check of"
  puts $doc "each mode and corner is given in the table below."
  puts $doc ""
  set hold_rows {}
  set removal_rows {}
  set total_rows {}
  set removal_thinner {}
  set no_removal {}
  foreach mode $modes {
    foreach corner $corners {
      set result [dict get $thinnest $mode $corner]
      lassign [dict get $result hold] hold_slack hold_start hold_end hold_check
      lappend hold_rows [list $mode $corner [ns $hold_slack] $hold_check [literal $hold_start] [literal $hold_end]]
      set thinner $hold_slack
      if {[dict get $result removal] eq "none"} {
        lappend removal_rows [list $mode $corner none "no removal check" ""]
        lappend no_removal "$mode at $corner"
        set removal_text none
      } else {
        lassign [dict get $result removal] removal_slack removal_start removal_end
        lappend removal_rows [list $mode $corner [ns $removal_slack] [literal $removal_start] [literal $removal_end]]
        set removal_text [ns $removal_slack]
        if {$removal_slack < $hold_slack} {
          set thinner $removal_slack
          dict lappend removal_thinner $mode $corner
        }
      }
      lassign [dict get $result signoff] figure_name figure
      lappend total_rows [list $mode $corner [ns $hold_slack] $removal_text [ns $thinner] [format %.6f $figure]]
    }
  }
  puts $doc [rst_table {Mode Corner "Slack (ns)" Check Startpoint "Endpoint pin"} $hold_rows]
  puts $doc ""
  puts $doc "The thinnest removal check of each mode and corner is given in the table"
  puts $doc "below."
  puts $doc ""
  puts $doc [rst_table {Mode Corner "Slack (ns)" Startpoint "Endpoint pin"} $removal_rows]
  puts $doc ""
  if {[llength $no_removal] > 0} {
    puts $doc "No removal check is timed in mode [join $no_removal {, }]."
    puts $doc ""
  }
  puts $doc "Sign-off's hold figure of a mode and corner counts both kinds of check."
  puts $doc "The thinner of the two equals the figure of the sign-off run to 0.5 ps"
  puts $doc "in every row of the table below, or the report would have stopped."
  puts $doc ""
  puts $doc [rst_table {Mode Corner "Hold (ns)" "Removal (ns)" "Thinner (ns)" "Sign-off (ns)"} $total_rows]
  puts $doc ""
  if {[dict size $removal_thinner] > 0} {
    set places [lmap {mode where} $removal_thinner {
      expr {[llength $where] == [llength $corners] ? "mode $mode at every corner"
                                                    : "mode $mode at [join $where { and }]"}
    }]
    puts $doc "The removal check is the thinner in [join $places { and in }], so there"
    puts $doc "sign-off's hold figure is set by a reset's release and not by the hold"
    puts $doc "of a data pin."
  } else {
    puts $doc "The hold check is the thinner in every mode and corner."
  }
  close $doc
  puts "wrote $doc_file"
  exit 0
}

# --------------------------------------------------------------------------
# Corner of the step
# --------------------------------------------------------------------------
switch $step {
  setup    { set corner slow ; set side max ; set check_name setup }
  hold     { set corner fast ; set side min ; set check_name hold }
  thinnest { set corner [flow_env PATHS_CORNER fast] ; set side min ; set check_name hold }
  default  { flow_fail "PATHS_STEP must be setup, hold, thinnest or document, not '$step'" }
}
set typical_libs [list \
  [file join $platform_dir lib sg13g2_stdcell_typ_1p20V_25C.lib] \
  [file join $sram_dir lib ${sram_master}_typ_1p20V_25C.lib]]
set all_corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
if {![dict exists $all_corner_libs $corner]} {
  flow_fail "PATHS_CORNER must be slow, typical or fast, not '$corner'"
}
set corner_libs [dict get $all_corner_libs $corner]
set def_file [flow_env PATHS_DEF ""]
set spef_dir [flow_env PATHS_SPEF_DIR ""]
if {$def_file eq "" || ![file exists $def_file]} {
  flow_fail "layout '$def_file' not found"
}
set prefix [dict get {slow slow_ typical typ_ fast fast_} $corner]
set spef_files [glob -nocomplain -directory $spef_dir ${prefix}*.spef]
if {[llength $spef_files] != 1} {
  flow_fail "expected one ${prefix}*.spef in '$spef_dir', found [llength $spef_files]"
}
set spef_file [lindex $spef_files 0]
foreach liberty $corner_libs {
  if {![file exists $liberty]} {
    flow_fail "library $liberty not found"
  }
}

# --------------------------------------------------------------------------
# Design, constraints and parasitics
# --------------------------------------------------------------------------
define_corners $corner
foreach liberty $corner_libs {
  read_liberty -corner $corner $liberty
}
read_physical_libraries
read_def $def_file
if {abs([sta::unit_scale time] - 1e-9) > 1e-12} {
  flow_fail "the timer's time unit is not 1 ns"
}

# The port budgets take the tree's mean arrival as the constraints are read,
# so the parasitics come first. They are read again afterwards, because a
# load set after them is timed wrongly until they are.
read_spef $spef_file
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef $spef_file
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# --------------------------------------------------------------------------
# Thinnest hold and removal of one mode and corner
# --------------------------------------------------------------------------
# Every min-side check falls in one category: hold at a register or SRAM
# input (clock gating hold included), removal at an asynchronous reset, or
# hold at an output port, which sign-off reports apart
proc check_category {path} {
  set check [dict get $path check]
  if {[dict get $path end_kind] eq "port" || $check eq "output delay"} {
    return output
  }
  switch $check {
    hold          { return hold }
    "gating hold" { return hold }
    removal       { return removal }
  }
  flow_fail "unexpected $check check on the min side at [dict get $path end_pin]"
}

if {$step eq "thinnest"} {
  set mode [flow_env PATHS_MODE ""]
  if {$mode ni {func shift}} {
    flow_fail "PATHS_MODE must be func or shift, not '$mode'"
  }
  set group_count [flow_env PATHS_GROUP_COUNT 50]
  set all_file [file join $paths_dir paths_thinnest_${mode}_$corner.rpt]
  report_checks -path_delay min -group_path_count $group_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin} -digits 6 > $all_file
  set found [lmap path [parse_paths $all_file] {analyse_path $path}]
  if {[llength $found] == 0} {
    flow_fail "no paths in $all_file"
  }

  set thinnest [dict create]
  set group_last [dict create]
  set group_size [dict create]
  foreach path $found {
    set category [check_category $path]
    if {![dict exists $thinnest $category] || [dict get $path slack] < [dict get $thinnest $category slack]} {
      dict set thinnest $category $path
    }
    set group [dict get $path group]
    dict incr group_size $group
    if {![dict exists $group_last $group] || [dict get $path slack] > [dict get $group_last $group]} {
      dict set group_last $group [dict get $path slack]
    }
  }

  # A group cut off at the count may hide a thinner path beyond its last
  # one. The timer puts every recovery and removal check in the group
  # asynchronous, and hold checks in the others.
  dict for {group size} $group_size {
    if {$size < $group_count} {
      continue
    }
    set category [expr {$group eq "asynchronous" ? "removal" : "hold"}]
    if {![dict exists $thinnest $category]
        || [dict get $group_last $group] < [dict get $thinnest $category slack]} {
      flow_fail "path group $group is cut off at $group_count paths above the thinnest $category check; raise PATHS_GROUP_COUNT"
    }
  }

  # The lists must hold the worst min-side slack of the whole session
  set worst_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
  set listed_worst [tcl::mathfunc::min {*}[lmap path $found {dict get $path slack}]]
  if {abs($worst_slack - $listed_worst) > 1e-6} {
    flow_fail "the timer's worst hold slack $worst_slack ns is not the thinnest listed, $listed_worst ns"
  }
  if {![dict exists $thinnest hold]} {
    flow_fail "no hold check in mode $mode at the $corner corner"
  }

  # The sign-off run must have read the same constraint files
  set signoff_dir [flow_env PATHS_SIGNOFF_DIR ""]
  set signoff_corner [file rootname [file tail $spef_file]]
  set signoff_script [file join $signoff_dir timing $mode $signoff_corner sta.tcl]
  if {$signoff_dir eq "" || ![file exists $signoff_script]} {
    flow_fail "sign-off timing script '$signoff_script' not found"
  }
  set channel [open $signoff_script r]
  set script_text [read $channel]
  close $channel
  if {![regexp {\nset ::so::sdc (\[list [^\n]*\])\n} $script_text -> signoff_sdc]} {
    flow_fail "no constraint list in $signoff_script"
  }
  set signoff_sdc [lmap file [lrange [string range $signoff_sdc 1 end-1] 1 end] {file tail $file}]
  if {$signoff_sdc ne [lmap file $sdc_file {file tail $file}]} {
    flow_fail "sign-off read [join $signoff_sdc {, }] in mode $mode, this session [join [lmap file $sdc_file {file tail $file}] {, }]"
  }

  # Sign-off's hold figure of the mode and corner, from the same run
  set signoff_report [file join $signoff_dir report.json]
  if {![file exists $signoff_report]} {
    flow_fail "sign-off report '$signoff_report' not found"
  }
  set channel [open $signoff_report r]
  set report_text [read $channel]
  close $channel
  set figure_name hold_slack_${mode}_${signoff_corner}_ns
  set figure_pattern [format {"%s":\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*[,\}]} $figure_name]
  if {![regexp $figure_pattern $report_text -> signoff_figure]} {
    flow_fail "no figure $figure_name in $signoff_report"
  }
  set thinner [dict get $thinnest hold slack]
  if {[dict exists $thinnest removal]} {
    set thinner [expr {min($thinner, [dict get $thinnest removal slack])}]
  }
  if {abs($thinner - $signoff_figure) > 0.0005} {
    flow_fail "thinnest hold or removal $thinner ns in mode $mode at $corner is not sign-off's $figure_name $signoff_figure ns"
  }

  set lines {}
  lappend lines [list layout $def_file [lindex [exec sha256sum $def_file] 0]]
  lappend lines [list session $mode $corner $spef_file [lmap file $sdc_file {file tail $file}]]
  foreach category {hold removal} {
    if {[dict exists $thinnest $category]} {
      set path [dict get $thinnest $category]
      lappend lines [list $category [dict get $path slack] [dict get $path start] [dict get $path end_pin] \
                       [dict get $path check] [dict get $path group]]
    } else {
      lappend lines [list $category none]
    }
  }
  lappend lines [list worst $worst_slack]
  lappend lines [list signoff $figure_name $signoff_figure]
  set part_file [file join $paths_dir thinnest_${mode}_$corner.txt]
  set channel [open $part_file w]
  puts $channel [join $lines \n]
  close $channel
  puts "wrote $part_file"
  puts [join [lrange $lines 1 end] \n]
  exit 0
}

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------
set report_options [list -format full_clock_expanded -fields {input_pin} -digits 6]
set all_file [file join $paths_dir paths_${step}_all.rpt]
report_checks -path_delay $side -group_path_count [expr {4 * $path_count}] -endpoint_path_count 1 \
  {*}$report_options > $all_file
set found [lmap path [parse_paths $all_file] {analyse_path $path}]
if {[llength $found] == 0} {
  flow_fail "no paths in $all_file"
}

# Worst slack of each group, before recovery and removal are left out
set group_worst [dict create]
foreach path $found {
  set group [dict get $path group]
  if {![dict exists $group_worst $group] || [dict get $path slack] < [dict get $group_worst $group slack]} {
    dict set group_worst $group $path
  }
}

set chosen {}
set ends {}
foreach path [lsort -real -index 1 [lmap path $found {list $path [dict get $path slack]}]] {
  set path [lindex $path 0]
  if {[dict get $path check] in {recovery removal} || [dict get $path end_pin] in $ends} {
    continue
  }
  lappend ends [dict get $path end_pin]
  lappend chosen $path
  if {[llength $chosen] == $path_count} {
    break
  }
}
if {[llength $chosen] < $path_count} {
  flow_fail "found [llength $chosen] $check_name paths to distinct endpoints, expected $path_count"
}

# --------------------------------------------------------------------------
# The same paths without derates
# --------------------------------------------------------------------------
proc timing_object {name} {
  if {[string first / $name] < 0} {
    set objects [get_ports -quiet $name]
  } else {
    set objects [get_pins -quiet $name]
  }
  if {[llength $objects] != 1} {
    flow_fail "pin or port '$name' is not found exactly once"
  }
  return $objects
}

unset_timing_derate
set index 0
foreach path $chosen {
  incr index
  set through {}
  set stages [dict get $path stages]
  foreach stage $stages {
    foreach pin [dict get $stage pins] edge [dict get $stage edges] {
      set direction [expr {$edge eq "^" ? "rise" : "fall"}]
      if {$pin eq [dict get $path end_pin]} {
        lappend through -${direction}_to [timing_object $pin]
      } elseif {[dict get $path start_kind] eq "port" && $pin eq [dict get $path start]} {
        lappend through -${direction}_from [timing_object $pin]
      } else {
        lappend through -${direction}_through [timing_object $pin]
      }
    }
  }
  set plain_file [file join $paths_dir paths_${step}_${index}_underated.rpt]
  report_checks -path_delay $side {*}$through {*}$report_options > $plain_file
  set plain [parse_paths $plain_file]
  if {[llength $plain] != 1} {
    flow_fail "path $index timed without derates gives [llength $plain] paths"
  }
  set plain [analyse_path [lindex $plain 0]]
  set pins [lmap stage $stages {dict get $stage pins}]
  if {[lmap stage [dict get $plain stages] {dict get $stage pins}] ne $pins} {
    flow_fail "path $index runs through other pins without derates"
  }
  lset chosen [expr {$index - 1}] [dict set path plain $plain]
}

# --------------------------------------------------------------------------
# Section of the record
# --------------------------------------------------------------------------
set corner_title [dict get {slow "Setup paths at the slow corner" fast "Hold paths at the fast corner"} $corner]
set lines {}
lappend lines ".. layout $def_file [lindex [exec sha256sum $def_file] 0]"
lappend lines $corner_title
lappend lines [string repeat = [string length $corner_title]]
lappend lines ""
lappend lines "The $corner corner takes the libraries"
lappend lines [join [lmap liberty $corner_libs {literal [file tail $liberty]}] " and\n"]
lappend lines "with the parasitics [literal $spef_file] and the constraints"
lappend lines "[join [lmap file $sdc_file {literal [file tail $file]}] " and "]."
set count_word [lindex {zero one two three four five six seven eight nine ten} $path_count]
if {$count_word eq ""} {
  set count_word $path_count
}
lappend lines "The $count_word worst $check_name paths are listed in the table below."
lappend lines ""
set rows {}
set index 0
foreach path $chosen {
  incr index
  lappend rows [list $index [literal [unit_of [dict get $path start] [dict get $path start_kind]]] \
                  [literal [unit_of [dict get $path end_pin] [dict get $path end_kind]]] \
                  [dict get $path group] [dict get $path check] [ns [dict get $path slack]]]
}
lappend lines [rst_table {Path "Start unit" "End unit" Group Check "Slack (ns)"} $rows]
lappend lines ""
lappend lines "The worst $check_name slack of each path group, recovery and removal"
lappend lines "included, is given in the table below."
lappend lines ""
set rows {}
foreach group [lsort [dict keys $group_worst]] {
  set path [dict get $group_worst $group]
  lappend rows [list $group [dict get $path check] [literal [dict get $path end_pin]] [ns [dict get $path slack]]]
}
lappend lines [rst_table {"Path group" Check "Worst endpoint" "Slack (ns)"} $rows]
lappend lines ""

# Share of the derates in one term of a path's budget
proc share {path plain key} {
  return [ns [expr {[dict get $path $key] - [dict get $plain $key]}]]
}

proc ns_or_blank {value} {
  if {$value eq ""} {
    return ""
  }
  return [ns $value]
}

set index 0
foreach path $chosen {
  incr index
  set plain [dict get $path plain]
  set start_unit [unit_of [dict get $path start] [dict get $path start_kind]]
  set end_unit [unit_of [dict get $path end_pin] [dict get $path end_kind]]
  set title "[string totitle $check_name] path $index: [literal $start_unit] to [literal $end_unit]"
  lappend lines $title
  lappend lines [string repeat - [string length $title]]
  lappend lines ""
  lappend lines "The path starts at [literal [dict get $path start]] and ends at"
  set article [expr {[string match {[aeiou]*} [dict get $path check]] ? "an" : "a"}]
  lappend lines "[literal [dict get $path end_pin]] in path group [dict get $path group], with $article"
  lappend lines "[dict get $path check] check. Its budget is given in the table below."
  lappend lines ""

  # Budget, with the share of the derates beside each term
  set rows {}
  lappend rows [list "Launch clock edge" [ns [dict get $path launch_edge]] ""]
  lappend rows [list "Launch clock latency" [ns [dict get $path launch_latency]] [share $path $plain launch_latency]]
  if {[dict get $path start_kind] eq "port"} {
    lappend rows [list "Input delay" [ns [dict get $path input_delay]] ""]
  }
  set stage_count [llength [dict get $path stages]]
  lappend rows [list "Cell delay" [ns [dict get $path cell_delay]] [share $path $plain cell_delay]]
  lappend rows [list "Wire delay" [ns [dict get $path wire_delay]] [share $path $plain wire_delay]]
  lappend rows [list "Data arrival" [ns [dict get $path arrival]] [share $path $plain arrival]]
  if {[dict get $path bound] ne ""} {
    lappend rows [list "Path delay bound" [ns [dict get $path capture_edge]] ""]
  } else {
    lappend rows [list "Capture clock edge" [ns [dict get $path capture_edge]] ""]
  }
  lappend rows [list "Capture clock latency" [ns [dict get $path capture_latency]] [share $path $plain capture_latency]]
  lappend rows [list "Clock uncertainty" [ns [dict get $path uncertainty]] ""]
  lappend rows [list "Reconvergence pessimism" [ns [dict get $path crpr]] [share $path $plain crpr]]
  if {[dict get $path check] eq "output delay"} {
    lappend rows [list "Output delay" [ns [dict get $path output_delay]] ""]
  } else {
    lappend rows [list "[string totitle [dict get $path check]] time" [ns [dict get $path check_time]] ""]
  }
  lappend rows [list "Data required" [ns [dict get $path required]] [share $path $plain required]]
  lappend rows [list "Slack" [ns [dict get $path slack]] [share $path $plain slack]]
  lappend lines [rst_table {Term "Time (ns)" "Derate (ns)"} $rows]
  lappend lines ""

  # Stages
  lappend lines "The path's $stage_count stages are listed in the table below, each with the"
  lappend lines "wire delay into it and the delay through its cell."
  lappend lines ""
  set rows {}
  set stage_index 0
  foreach stage [dict get $path stages] {
    incr stage_index
    set pins [lmap pin [dict get $stage shown] {regsub {^.*/} $pin ""}]
    set cell [dict get $stage cell]
    if {$cell in {in out}} {
      set cell [dict get {in "input port" out "output port"} $cell]
      set pins {}
    } else {
      set cell [literal $cell]
    }
    set wire [dict get $stage wire]
    set delay [dict get $stage delay]
    lappend rows [list $stage_index [literal [dict get $stage instance]] $cell [join $pins " to "] \
                    [ns_or_blank $wire] [ns_or_blank $delay] \
                    [ns [dict get $stage arrival]]]
  }
  lappend lines [rst_table {Stage Instance Cell Pins "Wire (ns)" "Cell (ns)" "Arrival (ns)"} $rows]
  lappend lines ""
}

set part_file [file join $paths_dir worst_paths_$step.rst]
set channel [open $part_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "wrote $part_file"
foreach path $chosen {
  puts [format "%-8.3f %-40s %s" [dict get $path slack] [unit_of [dict get $path start] [dict get $path start_kind]] \
          [dict get $path end_pin]]
}
