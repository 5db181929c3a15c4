# ==========================================================================
# compare_model.tcl - port timing of the flat block or its model
# ==========================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow sync_refiner views_setup.tcl]

set side         $::env(COMPARE_SIDE)
set table_file   $::env(COMPARE_TABLE)
set mode         [flow_env VIEWS_MODE func]
set grade        [flow_env VIEWS_GRADE 130]
set harness_file [file join $views_dir ${design}_${mode}_${views_corner}_${grade}_harness.v]
set model_sdc    [file join $views_dir ${design}_${mode}_model.sdc]
if {$mode eq "func"} {
  set model_lib [flow_env COMPARE_LIB [file join $views_dir ${design}_$views_corner.lib]]
} else {
  set model_lib [flow_env COMPARE_LIB [file join $views_dir ${design}_${mode}_$views_corner.lib]]
}

# The grade's clk period, which the model's constraints take from it
source [file join $flow_root constraints ${design}_grade_$grade.sdc]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
# The flat side is the routed block with the corner's parasitics, and it
# writes the harness through which the model side links the model and the
# abstract
switch $side {
  flat {
    read_corner $views_corner
    read_physical_libraries
    read_def $views_def
    read_spef [corner_spef $views_corner]

    # Signal ports only, buses by their bits
    set directions [dict create]
    set indices [dict create]
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
      set direction [get_property [get_ports $port] direction]
      if {$direction ni {input output}} {
        continue
      }
      set base $port
      if {[regexp {^(.*)\[(\d+)\]$} $port -> base index]} {
        dict lappend indices $base $index
      }
      dict set directions $base $direction
    }
    set harness [open $harness_file w]
    puts $harness "module ${design}_harness ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
      set range ""
      if {[dict exists $indices $name]} {
        set bits [lsort -integer [dict get $indices $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
      }
      puts $harness "  $direction $range$name;"
    }
    set connections [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}]
    puts $harness "  $design u_block ([join $connections {, }]);"
    puts $harness "endmodule"
    close $harness
  }
  model {
    read_lef $tech_lef
    read_lef [file join $views_dir $design.lef]
    read_liberty $model_lib
    read_verilog $harness_file
    link_design ${design}_harness
  }
  default {
    flow_fail "COMPARE_SIDE must be flat or model, not $side"
  }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# Clocks, mode and output load of the model's constraints, whose grade
# line gives way to the grade read above; the port budgets, derates and
# exceptions stay out, since the model leaves them to its user
set kept {create_clock set_case_analysis set_load}
set sdc [open $model_sdc r]
# Ports under case analysis are noted, since they carry no timing
set held_ports {}
proc hold_port {value ports} {
  lappend ::held_ports {*}[lmap port $ports {get_name $port}]
  set_case_analysis $value $ports
}

set command ""
foreach line [split [read $sdc] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(\S+)} $command -> word] && $word in $kept} {
    if {$word eq "set_case_analysis"} {
      set command [regsub {set_case_analysis} $command hold_port]
    }
    eval $command
  }
  set command ""
}
close $sdc

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_ports {}
foreach clock $clocks {
  lappend clock_ports {*}[lmap source [get_property [get_clocks $clock] sources] {get_name $source}]
}
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group [get_clocks $clock]}]]
# The model's clock pins carry the tree's insertion delay, which counts
# only where the clocks are propagated
set_propagated_clock [all_clocks]

set data_inputs {}
set outputs {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "output"} {
    lappend outputs $port
  } elseif {$direction eq "input" && $port ni $clock_ports && $port ni $held_ports} {
    lappend data_inputs $port
  }
}

# Every port against every clock, from or to the port itself
set_input_transition 0 [get_ports [concat $clock_ports $data_inputs]]
foreach clock $clocks {
  set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $data_inputs]
  set_output_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $outputs]
}

# --------------------------------------------------------------------------
# Port timing
# --------------------------------------------------------------------------
# Slack of the worst path, or empty where there is none
proc worst_slack {from to side} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set table [open $table_file w]
puts $table [format "%-8s %-18s %-10s %10s" check port clock ns]
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  foreach port $data_inputs {
    set setup [worst_slack [get_ports $port] [get_clocks $clock] max]
    set hold [worst_slack [get_ports $port] [get_clocks $clock] min]
    if {$setup ne ""} {
      puts $table [format "%-8s %-18s %-10s %10.4f" setup $port $clock [expr {$period - $setup}]]
    }
    if {$hold ne ""} {
      puts $table [format "%-8s %-18s %-10s %10.4f" hold $port $clock [expr {-$hold}]]
    }
  }
  foreach port $outputs {
    set late [worst_slack [get_clocks $clock] [get_ports $port] max]
    set early [worst_slack [get_clocks $clock] [get_ports $port] min]
    if {$late ne ""} {
      puts $table [format "%-8s %-18s %-10s %10.4f" out_max $port $clock [expr {$period - $late}]]
    }
    if {$early ne ""} {
      puts $table [format "%-8s %-18s %-10s %10.4f" out_min $port $clock $early]
    }
  }
}

# The model's minimum period of each clock, as the chip's timer reads it
if {$side eq "model"} {
  sta::redirect_string_begin
  report_check_types -min_period -max_count 100 -digits 6
  set checks [sta::redirect_string_end]
  foreach clock $clocks {
    set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
    if {[regexp -line "^u_block/$port +(\\S+) +(\\S+) " $checks -> pin_period minimum]} {
      puts $table [format "%-8s %-18s %-10s %10.6f" min_period - $clock $minimum]
    }
  }
}
close $table
