# ============================================================================
# synth.tcl - gatesyn synthesis of sync_refiner, slow corner
# ============================================================================

# Words from make, as name and value
array set option {
  platform /opt/orfs/flow/platforms/ihp-sg13g2
  memory   /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
  out      build/synth
  sdc      {constraints/sync_refiner_grade_115.sdc constraints/sync_refiner_func.sdc}
  rtl      {}
  units    {capture_writer bank_array gold_common gold_generator ramp_generator
            correlator_lane decision_unit result_stream ring_node config_sync}
  effort   medium
  lanes    {}
}
array set option $argv
set out $option(out)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform $option(platform)
set memory   $option(memory)
set macro    RM_IHPSG13_1P_512x32_c2_bm_bist

# The memory's Liberty comes last, so the cells set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $memory/lib/${macro}_slow_1p08V_125C.lib

# Wires from the technology; without it the wire-load model more than doubles
# the wire load of a block this size
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $memory/lef/$macro.lef

# The platform's barred cells, then latches, delay cells and scan cells.
# Every flip-flop left has a scan twin, which scan insertion swaps in.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_sdf*
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count 4

# Registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# Units stay modules, so that every cell carries its unit's path
set_keep_hierarchy $option(units)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# LANES of the top overrides the package's value
if {$option(lanes) ne ""} {
  read_rtl -parameter LANES=$option(lanes)
}
read_rtl -top sync_refiner {*}$option(rtl)
# The speed grade's period first, then the mode's constraints, as one file:
# gatesyn reads each SDC on its own, so a variable set in one is lost to the next
set combined [open $out/constraints.sdc w]
foreach sdc $option(sdc) {
  set input [open $sdc r]
  puts $combined "# $sdc"
  puts $combined [read $input]
  close $input
}
close $combined
read_sdc -read_dir /opt/signoff $out/constraints.sdc

# Clock gates of the RTL, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $gates
puts "clock gates kept: [llength $gates]"

# Instances of kept units, for the count by unit
set unit_of {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == true" *] {
  set module [regsub {(__[0-9a-f]+|\$[0-9]+)$} [get_property $cell ref_name] {}]
  if {$module in $option(units)} {
    dict set unit_of [regsub -all / [get_full_name $cell] .] $module
  }
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $option(effort) -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
report_check_types -max_fanout -max_capacitance -max_slew > $out/design_rules.txt
report_cell_usage -flat > $out/cell_usage.txt

write_netlist -flat -paths $out/sync_refiner.v

# ----------------------------------------------------------------------------
# Cells by unit, from the flat netlist
# ----------------------------------------------------------------------------

set area {}
foreach lib_cell [get_lib_cells *] {
  dict set area [get_name $lib_cell] [get_property $lib_cell area]
}

set count {}
set unit_area {}
foreach unit [concat $option(units) top macro] {
  dict set count $unit 0
  dict set unit_area $unit 0.0
}

set netlist [open $out/sync_refiner.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  if {![dict exists $area $cell]} continue
  set unit top
  if {$cell eq $macro} {
    set unit macro
  } else {
    dict for {path module} $unit_of {
      if {[string first $path. $name] == 0} {
        set unit $module
        break
      }
    }
  }
  dict incr count $unit
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [dict get $area $cell]}]
}
close $netlist

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-16s %9s %8s %12s" unit instances cells area_um2]
set total 0
set total_area 0.0
foreach unit [concat $option(units) top macro] {
  set cells [dict get $count $unit]
  set placed [llength [lsearch -all [dict values $unit_of] $unit]]
  if {$unit eq "top"} { set placed 1 }
  if {$unit eq "macro"} { set placed $cells }
  puts $report [format "%-16s %9d %8d %12.1f" $unit $placed $cells [dict get $unit_area $unit]]
  if {$unit ne "macro"} {
    incr total $cells
    set total_area [expr {$total_area + [dict get $unit_area $unit]}]
  }
}
puts $report [format "%-16s %9s %8d %12.1f" total "" $total $total_area]
close $report
