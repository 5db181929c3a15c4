# ==========================================================================
# eco_endpoints.tcl - slack of the endpoints the change touches
# ==========================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow sync_refiner setup.tcl]

# The change itself: the base release's nets it reads, the gates and
# registers it takes from the spares and the loads it moves
set change_file [flow_env ECO_CHANGE ""]
if {$change_file eq "" || ![file exists $change_file]} {
  flow_fail "no gate list of the change (ECO_CHANGE)"
}
source $change_file

set corner      [flow_env ENDPOINTS_CORNER slow]
set def_file    [flow_env ENDPOINTS_DEF ""]
set spef_dir    [flow_env ENDPOINTS_SPEF_DIR ""]
set report_file [flow_env ENDPOINTS_REPORT ""]
set mode        [flow_env ENDPOINTS_MODE func]

# --------------------------------------------------------------------------
# Corner, layout and parasitics
# --------------------------------------------------------------------------
switch $corner {
  slow    { set corner_libs $slow_libs ; set side max ; set prefix slow_ }
  fast    { set corner_libs $fast_libs ; set side min ; set prefix fast_ }
  default { flow_fail "ENDPOINTS_CORNER must be slow or fast, not '$corner'" }
}
if {$def_file eq "" || ![file exists $def_file]} {
  flow_fail "layout '$def_file' not found"
}
set spef_files [glob -nocomplain -directory $spef_dir ${prefix}*.spef]
if {[llength $spef_files] != 1} {
  flow_fail "expected one ${prefix}*.spef in '$spef_dir', found [llength $spef_files]"
}

define_corners $corner
foreach liberty $corner_libs {
  read_liberty -corner $corner $liberty
}
read_physical_libraries
read_def $def_file
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef [lindex $spef_files 0]
puts "constraints: $sdc_file"

# --------------------------------------------------------------------------
# Touched endpoints
# --------------------------------------------------------------------------
# Every register input that the change moves, every endpoint behind a gate
# whose input it moves or ties, and in the revised layout also the new
# registers' own inputs. The same list serves both layouts, so a new
# register's endpoints show as absent from the released layout.
foreach list_name {eco_flops eco_moves eco_ties} {
  if {![info exists $list_name]} {
    set $list_name {}
  }
}
set block [ord::get_db_block]
set sources {}
set register_pins {}
set loads {}
foreach {inst_name pin_name role old_net} $eco_moves {
  lappend loads $inst_name $pin_name
}
foreach {role level inst_name pin_name old_net} $eco_ties {
  lappend loads $inst_name $pin_name
}
foreach {inst_name pin_name} $loads {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    flow_fail "instance $inst_name of a changed load is missing"
  }
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend register_pins $inst_name/$pin_name
  } else {
    lappend sources $inst
  }
}

# Through gates to the first register, clock gate or macro input
proc fanout_endpoints {instances} {
  set endpoints [dict create]
  set seen [dict create]
  while {[llength $instances] > 0} {
    set inst [lindex $instances end]
    set instances [lrange $instances 0 end-1]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
          dict set endpoints "[$load_inst getName]/[[$load getMTerm] getName]" 1
        } else {
          lappend instances $load_inst
        }
      }
    }
  }
  return [dict keys $endpoints]
}

set endpoints {}
foreach name [concat $register_pins [fanout_endpoints $sources]] {
  lappend endpoints [get_pins $name]
}

# The new registers, where the layout has them by their Q nets
foreach {role cluster clock_reference d_role q_net} $eco_flops {
  set net [$block findNet $q_net]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      foreach pin {D SCD} {
        lappend endpoints [get_pins $inst_name/$pin]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend endpoints [get_pins $inst_name/SCD]
    }
  }
}

# --------------------------------------------------------------------------
# Slack by register group
# --------------------------------------------------------------------------
proc endpoint_group {name} {
  regsub {\$.*} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {[]} name
  regsub {/[A-Z_]+$} $name {} name
  return $name
}

set groups [dict create]
set counts [dict create]
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  set paths [find_timing_paths -path_delay $side -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set group [endpoint_group $name]
  if {![dict exists $groups $group] || $slack < [dict get $groups $group worst]} {
    dict set groups $group worst $slack
    dict set groups $group end $name
    dict set groups $group start [get_full_name [get_property [lindex $paths 0] startpoint]]
  }
  dict incr counts $group
}

set lines {}
lappend lines "corner $corner, [expr {$side eq {max} ? {setup} : {hold}}], clk period [get_property [get_clocks clk] period] ns, [llength $endpoints] touched endpoints"
lappend lines [format "%-44s %6s %10s  %s" group count worst_ns "worst path"]
foreach group [lsort [dict keys $groups]] {
  dict with groups $group {
    lappend lines [format "%-44s %6d %10.3f  %s -> %s" $group [dict get $counts $group] $worst $start $end]
  }
}
set output [open $report_file w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
