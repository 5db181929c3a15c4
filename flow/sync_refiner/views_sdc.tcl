# ==========================================================================
# views_sdc.tcl - constraints of one mode and grade with plain values
# ==========================================================================

source [file join [file dirname [info script]] views_setup.tcl]

set mode        [flow_env VIEWS_MODE func]
set grade       [flow_env VIEWS_GRADE 130]
set source_sdcs [list [file join $flow_root constraints ${design}_grade_$grade.sdc] \
                      [file join $flow_root constraints ${design}_$mode.sdc]]
set written_sdc [file join $views_dir ${design}_${mode}_$grade.sdc]
set slack_file  [file join $views_dir ${design}_${mode}_${grade}_slack.txt]

# --------------------------------------------------------------------------
# Layout at the sign-off corners
# --------------------------------------------------------------------------
# Port budgets follow the mean clock arrival over both corners at once, so
# the reference pins suit each of them
define_corners slow fast
foreach corner {slow fast} {
  foreach liberty [dict get $corner_libs $corner] {
    read_liberty -corner $corner $liberty
  }
}
read_physical_libraries
read_def $views_def
foreach corner {slow fast} {
  read_spef -corner $corner [corner_spef $corner]
}

# --------------------------------------------------------------------------
# Recording
# --------------------------------------------------------------------------
# Each constraint command is wrapped, so that the call made by the file is
# written out with its arguments evaluated and its objects named. The timer
# reads the command of every frame as a list, so no frame may hold {*}.
set recorded {}
set depth 0
set object_queries {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks}

proc object_name {object type} {
  if {$type in {Port Clock}} {
    return [get_name $object]
  }
  return [get_full_name $object]
}

proc plain_word {word} {
  set types {}
  foreach element $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> type] || ![dict exists $::object_queries $type]} {
      set types {}
      break
    }
    lappend types $type
  }
  if {[llength $types] == 0 || [llength [lsort -unique $types]] != 1} {
    return [list $word]
  }
  set type [lindex $types 0]
  set names [lsort -dictionary [lmap object $word {object_name $object $type}]]
  if {[llength $names] <= 4} {
    return "\[[dict get $::object_queries $type] {[join $names { }]}\]"
  }
  set lines {}
  for {set i 0} {$i < [llength $names]} {incr i 4} {
    lappend lines "  [join [lrange $names $i [expr {$i + 3}]] { }]"
  }
  return "\[[dict get $::object_queries $type] {\n[join $lines \n]\n}\]"
}

set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_clock_groups set_clock_transition set_timing_derate
  set_case_analysis set_driving_cell set_input_transition set_load
  set_max_fanout set_max_transition set_max_capacitance set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing
}
foreach command $constraint_commands {
  rename ::$command ::recorded_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {$::depth == 0} {
      lappend ::recorded [join [concat COMMAND [lmap word $args {plain_word $word}]] " "]
    }
    set call [linsert $args 0 ::recorded_COMMAND]
    incr ::depth
    catch {uplevel 1 $call} result options
    incr ::depth -1
    return -options $options $result
  }]
}

# --------------------------------------------------------------------------
# Constraints, command by command
# --------------------------------------------------------------------------
# The grade's file comes first, as sign-off reads it. Comments are kept
# where they stand, with the reasons of the exceptions. Variables, the
# grade's guard and the helper that sets the port budgets leave no trace, so
# a paragraph of commands that records nothing is dropped with its comments.
set ::clock_tree_built 1
set body {}
foreach source_sdc $source_sdcs {
  set input [open $source_sdc r]
  set text [read $input]
  close $input

  # Each source's banner gives way to the one of the written file
  set lines [split $text \n]
  while {[string index [lindex $lines 0] 0] eq "#"} {
    set lines [lrange $lines 1 end]
  }
  lappend lines ""

  set paragraph {}
  set evaluated 0
  set written 0
  set command ""
  foreach line $lines {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set trimmed [string trim $command]
    set command ""
    if {$trimmed eq ""} {
      if {$evaluated == 0 || $written > 0} {
        lappend body {*}$paragraph
      }
      lappend body ""
      set paragraph {}
      set evaluated 0
      set written 0
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      lappend paragraph [string trimright $line]
      continue
    }
    set recorded {}
    if {[catch {uplevel #0 $trimmed} message]} {
      puts $::errorInfo
      flow_fail "$source_sdc: $message"
    }
    # A command that is not wrapped would be lost from the written file
    regexp {^(\S+)} $trimmed -> word
    if {[llength $recorded] == 0 && $word ni {set source if}} {
      flow_fail "$source_sdc: '$word' is not written out; add it to the wrapped commands"
    }
    incr evaluated
    incr written [llength $recorded]
    lappend paragraph {*}$recorded
  }
}

# Blank lines are collapsed, and a section title left without a body goes
set lines [list [views_banner [file tail $written_sdc] "#"]]
foreach line $body {
  if {$line eq "" && [lindex $lines end] eq ""} {
    continue
  }
  lappend lines $line
}
set rule {^# -+$}
set kept {}
for {set i 0} {$i < [llength $lines]} {incr i} {
  set next [lindex $lines $i+4]
  if {[regexp $rule [lindex $lines $i]] && [regexp $rule [lindex $lines $i+2]] &&
      [lindex $lines $i+3] eq "" && ($next eq "" || [regexp $rule $next])} {
    incr i 3
    continue
  }
  lappend kept [lindex $lines $i]
}
set output [open $written_sdc w]
puts $output [string trimright [join $kept \n]]
close $output

# --------------------------------------------------------------------------
# Slack under the committed constraints
# --------------------------------------------------------------------------
# The written file must give the same figures when read on its own
source [file join $flow_root flow sync_refiner views_slack.tcl]
