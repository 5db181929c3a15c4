# ==========================================================================
# eco.tcl - metal-only change through the spare cells
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

# The change itself: the base release's nets it reads, the gates and
# registers it takes from the spares and the loads it moves
set change_file [flow_env ECO_CHANGE ""]
if {$change_file eq "" || ![file exists $change_file]} {
  flow_fail "no gate list of the change (ECO_CHANGE)"
}
source $change_file
foreach list_name {eco_sources eco_gates eco_flops eco_moves eco_ties} {
  if {![info exists $list_name]} {
    set $list_name {}
  }
}

set start_dir [flow_env ECO_START_DIR [file join $flow_root build final]]
set eco_dir   [flow_env ECO_DIR [file join $flow_root build eco final]]
set spare_file [flow_env ECO_SPARES [file join $flow_root build place spare_cells.txt]]
file mkdir $eco_dir

read_libraries
read_db [file join $start_dir $design.odb]
set ::clock_tree_built 1
read_constraints $sdc_file
source $rc_script
# The changed nets route on the change's own layers, the fewest that its
# wires need, so that the masks above them stay as released
if {![info exists eco_layers]} {
  set eco_layers $signal_layers
}
set_routing_layers -signal $eco_layers -clock $clock_layers
set block [ord::get_db_block]

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "no instance $name"
  }
  return $inst
}

proc iterm_of {inst_name pin} {
  set iterm [[inst_of $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "no pin $pin on $inst_name"
  }
  return $iterm
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# --------------------------------------------------------------------------
# Sources of release 1.2
# --------------------------------------------------------------------------
# Each net must still be driven as when the change was drawn up
set role_net [dict create]
foreach {role net_name driver} $eco_sources {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    flow_fail "source $role: no net $net_name"
  }
  lassign $driver inst_name pin
  if {[[iterm_of $inst_name $pin] getNet] ne $net} {
    flow_fail "source $role: $net_name is not driven by $inst_name/$pin"
  }
  dict set role_net $role $net
}
foreach {inst_name pin role old_net} $eco_moves {
  set net [[iterm_of $inst_name $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $old_net} {
    flow_fail "load $inst_name/$pin is not on $old_net"
  }
}
foreach {role level inst_name pin old_net} $eco_ties {
  set net [[iterm_of $inst_name $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $old_net} {
    flow_fail "tied input $inst_name/$pin is not on $old_net"
  }
}

# The global router follows every change from here on
global_route -start_incremental

# --------------------------------------------------------------------------
# Spares by cluster
# --------------------------------------------------------------------------
# A role takes the first free spare of its cell in its cluster, in the
# order of the spare-cell list
set free [dict create]
foreach entry [read_spare_list $spare_file] {
  lassign $entry name master cluster
  dict lappend free "$cluster $master" $name
}

proc take_spare {cluster master role} {
  set key "$cluster $master"
  if {![dict exists $::free $key] || [llength [dict get $::free $key]] == 0} {
    flow_fail "no free $master in cluster $cluster for $role"
  }
  set names [dict get $::free $key]
  dict set ::free $key [lrange $names 1 end]
  return [inst_of [lindex $names 0]]
}

set mapping {}
set role_inst [dict create]
set role_inst_names [dict create]
foreach {role cluster master inputs output} $eco_gates {
  dict set role_inst $role [take_spare $cluster $master $role]
  dict set role_net $role [odb::dbNet_create $block $output]
  lappend mapping [list $role $cluster $master "" ""]
}
foreach {role cluster reference d_role q_net} $eco_flops {
  dict set role_inst $role [take_spare $cluster sg13g2_sdfrbpq_1 $role]
  dict set role_net $role [odb::dbNet_create $block $q_net]
  lappend mapping [list $role $cluster sg13g2_sdfrbpq_1 "" ""]
}

# --------------------------------------------------------------------------
# Nets of the registers' clock, reset and scan enable
# --------------------------------------------------------------------------
# The clock gate above a register's clock pin
proc gate_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GATE] ne "NULL"} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Registers under each clock gate, found once
set gated [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} {
    continue
  }
  set gate [gate_of $clock]
  if {$gate ne ""} {
    dict lappend gated $gate $inst
  }
}

# Of the nets on one pin of those registers, the one whose driver is
# nearest and that can take one more load within the fanout limit of 8
proc nearest_net {registers pin place} {
  set best ""
  set best_distance 1e9
  foreach register $registers {
    set net [[$register findITerm $pin] getNet]
    if {$net eq "NULL" || [net_fanout $net] >= 8} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set length [distance [centre_of [$driver getInst]] $place]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq ""} {
    flow_fail "no net on $pin within the fanout limit"
  }
  return $best
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# A chain runs from scan_in through each register's SCD to scan_out,
# through the buffers, inverter pairs and delay cells of hold repair
proc next_scan_pin {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list pin $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set chains {}
for {set index 0} {$index < $scan_chains_main + 1} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    lassign [next_scan_pin $net] kind object
    if {$kind ne "pin"} {
      break
    }
    lappend chain $object
    set net [[[$object getInst] findITerm Q] getNet]
  }
  lappend chains $chain
}
set chain_lengths {}
foreach chain $chains {
  lappend chain_lengths [llength $chain]
}
puts "chains before the change: $chain_lengths"
set longest [tcl::mathfunc::max {*}$chain_lengths]

# --------------------------------------------------------------------------
# Spare inputs off their ties
# --------------------------------------------------------------------------
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

dict for {role inst} $role_inst {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set tie [$iterm getNet]
    if {[$iterm isInputSignal] && $tie ne "NULL"} {
      touch $tie
      set held_tie [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $held_tie
    }
  }
}

# --------------------------------------------------------------------------
# Gates
# --------------------------------------------------------------------------
proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

foreach {role cluster master inputs output} $eco_gates {
  set inst [dict get $role_inst $role]
  foreach {pin source} $inputs {
    connect [$inst findITerm $pin] [dict get $role_net $source]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      connect $iterm [dict get $role_net $role]
    }
  }
}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------
foreach {role cluster reference d_role q_net} $eco_flops {
  set inst [dict get $role_inst $role]
  set place [centre_of $inst]
  set gate [gate_of [iterm_of $reference CLK]]
  if {$gate eq ""} {
    flow_fail "$role: $reference is not behind a clock gate"
  }
  set registers [dict get $gated $gate]
  foreach pin {CLK RESET_B SCE} {
    set net [nearest_net $registers $pin $place]
    connect [$inst findITerm $pin] $net
    puts "$role: [$inst getName]/$pin on [$net getName] (under $gate)"
  }
  connect [$inst findITerm D] [dict get $role_net $d_role]
  connect [$inst findITerm Q] [dict get $role_net $role]
}

# One new register into each of four clk chains shorter than the longest,
# so that the longest keeps its length. Each register goes before the chain
# register where its detour is least, and the four chains are chosen
# together for the least total detour.
set candidates {}
set index 0
foreach chain $chains {
  if {$index != $scan_chain_ring && [llength $chain] < $longest} {
    lappend candidates $index
  }
  incr index
}
set flop_roles [dict keys [dict filter $role_inst script {role inst} {
  expr {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"}
}]]
if {[llength $candidates] < [llength $flop_roles]} {
  flow_fail "[llength $candidates] chains shorter than $longest registers for [llength $flop_roles] new registers"
}

set options [dict create]
foreach role $flop_roles {
  set place [centre_of [dict get $role_inst $role]]
  foreach index $candidates {
    set best_cost 1e9
    foreach sink [lindex $chains $index] {
      set driver [net_driver [$sink getNet]]
      if {$driver eq ""} {
        continue
      }
      set from [centre_of [$driver getInst]]
      set to [centre_of [$sink getInst]]
      set cost [expr {[distance $from $place] + [distance $place $to] - [distance $from $to]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        dict set options $role $index [list $cost $sink]
      }
    }
  }
}

proc assignments {roles chains} {
  if {[llength $roles] == 0} {
    return [list {}]
  }
  set result {}
  foreach chain $chains {
    set rest [lsearch -all -inline -not -exact $chains $chain]
    foreach tail [assignments [lrange $roles 1 end] $rest] {
      lappend result [concat [list [lindex $roles 0] $chain] $tail]
    }
  }
  return $result
}

set best ""
set best_cost 1e9
foreach assignment [assignments $flop_roles $candidates] {
  set cost 0.0
  foreach {role index} $assignment {
    set cost [expr {$cost + [lindex [dict get $options $role $index] 0]}]
  }
  if {$cost < $best_cost} {
    set best $assignment
    set best_cost $cost
  }
}

foreach {role index} $best {
  set inst [dict get $role_inst $role]
  lassign [dict get $options $role $index] cost sink
  connect [$inst findITerm SCD] [$sink getNet]
  connect $sink [dict get $role_net $role]
  set position [lsearch -exact [lindex $chains $index] $sink]
  lset chains $index [linsert [lindex $chains $index] $position [$inst findITerm SCD]]
  puts [format "%s: %s in chain %d before %s, %.1f um of detour" $role [$inst getName] $index \
          [[$sink getInst] getName] $cost]
}

# --------------------------------------------------------------------------
# Loads moved
# --------------------------------------------------------------------------
foreach {inst_name pin role old_net} $eco_moves {
  connect [iterm_of $inst_name $pin] [dict get $role_net $role]
  lappend mapping [list $role "" "" $inst_name $pin]
}

# --------------------------------------------------------------------------
# Inputs tied to a constant
# --------------------------------------------------------------------------
# A low input goes onto the output net of the nearest tie cell of the
# spares, which keeps driving its own cluster's idle inputs. A high input
# takes the output of the nearest idle spare inverter, whose input stays
# on its cluster's tie cell, so that tie is in use as well.
set constant_cells [dict create low {} high {}]
foreach entry [read_spare_list $spare_file] {
  lassign $entry name master cluster
  if {$master eq "sg13g2_tielo"} {
    dict lappend constant_cells low [list $name $cluster]
  } elseif {$master eq "sg13g2_inv_1"} {
    dict lappend constant_cells high [list $name $cluster]
  }
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [net_driver $net]
  return [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
}

foreach {role level inst_name pin old_net} $eco_ties {
  if {![dict exists $constant_cells $level]} {
    flow_fail "$role: tie level '$level' is neither low nor high"
  }
  set iterm [iterm_of $inst_name $pin]
  set place [centre_of [$iterm getInst]]
  set best ""
  set best_distance 1e9
  foreach candidate [dict get $constant_cells $level] {
    lassign $candidate name cluster
    if {[dict exists $role_inst_names $name]} {
      continue
    }
    set length [distance [centre_of [inst_of $name]] $place]
    if {$length < $best_distance} {
      set best $candidate
      set best_distance $length
    }
  }
  if {$best eq ""} {
    flow_fail "no spare for the $level tie of $role"
  }
  lassign $best name cluster
  set cell [inst_of $name]
  if {$level eq "low"} {
    set constant_net [[$cell findITerm L_LO] getNet]
    if {$constant_net eq "NULL"} {
      flow_fail "tie cell $name drives no net"
    }
  } else {
    set output [$cell findITerm Y]
    set constant_net [$output getNet]
    if {$constant_net eq "NULL"} {
      set constant_net [odb::dbNet_create $block ${inst_name}_${pin}_high]
      $cell setDoNotTouch 0
      $output connect $constant_net
    }
    set tie_name [driver_of [$cell findITerm A]]
    if {$tie_name eq "" || [[[inst_of $tie_name] getMaster] getName] ne "sg13g2_tielo"} {
      flow_fail "$name: input is not on a tie cell"
    }
    dict set role_inst ${role}_tie [inst_of $tie_name]
    dict set role_net ${role}_tie [[[inst_of $tie_name] findITerm L_LO] getNet]
    dict set role_inst_names $tie_name 1
    lappend mapping [list ${role}_tie $cluster sg13g2_tielo "" ""]
  }
  set held_net [$constant_net isDoNotTouch]
  $constant_net setDoNotTouch 0
  connect $iterm $constant_net
  $constant_net setDoNotTouch $held_net
  dict set role_inst $role $cell
  dict set role_net $role $constant_net
  dict set role_inst_names $name 1
  lappend mapping [list $role $cluster [[$cell getMaster] getName] $inst_name $pin]
  puts [format "%s: %s/%s tied %s on %s of %s, %.1f um away" $role $inst_name $pin $level [$constant_net getName] \
          $name $best_distance]
}

# --------------------------------------------------------------------------
# Routing of the changed nets alone
# --------------------------------------------------------------------------
# Every net whose pins changed loses its wire and is routed again; all
# other nets are held as special, so that the router leaves their wires
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "changed nets: [dict size $touched]"

set held {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {[$net isSpecial] || $type eq "POWER" || $type eq "GROUND" || [dict exists $touched [$net getName]]} {
    continue
  }
  $net setSpecial
  lappend held $net
}
set signal_bottom [lindex [split $eco_layers -] 0]
set signal_top    [lindex [split $eco_layers -] 1]
detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
  -output_drc [file join $eco_dir route_drc.rpt]
foreach net $held {
  $net clearSpecial
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
require_legal_placement
require_power_grid

set antenna_violations [check_antennas -report_file [file join $eco_dir antenna.rpt]]
if {$antenna_violations > 0} {
  flow_fail "$antenna_violations nets break the antenna rules"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -global_routing

# Mapping: each spare or moved load, the farthest pin it drives and the
# worst setup slack through the moved pin or the gate that a tie feeds
proc worst_setup_through {pin_name} {
  set paths [find_timing_paths -path_delay max -through [get_pins $pin_name] -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set table [open [file join $eco_dir mapping.rpt] w]
puts $table [format "%-22s %-20s %-8s %-14s %-44s %8s %9s" function spare cluster cell pin reach_um slack_ns]
set used [open [file join $eco_dir spares_used.txt] w]
puts $used "# instance cell function"
foreach entry $mapping {
  lassign $entry role cluster master load_name load_pin
  if {$master eq ""} {
    puts $table [format "%-22s %-20s %-8s %-14s %-44s %8s %9s" $role - - - $load_name/$load_pin - \
      [worst_setup_through $load_name/$load_pin]]
    continue
  }
  set inst [dict get $role_inst $role]
  set net [dict get $role_net $role]
  if {$load_name ne ""} {
    set reach [distance [centre_of $inst] [centre_of [inst_of $load_name]]]
    set output [lindex [get_pins -of_objects [get_cells $load_name] -filter "direction == output"] 0]
    set slack [worst_setup_through [get_full_name $output]]
    set pin_text $load_name/$load_pin
  } else {
    set reach 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set reach [expr {max($reach, [distance [centre_of $inst] [centre_of [$iterm getInst]]])}]
      }
    }
    set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
    set slack [worst_setup_through [get_full_name $output]]
    set pin_text "-"
  }
  puts $table [format "%-22s %-20s %-8s %-14s %-44s %8.1f %9s" $role [$inst getName] $cluster $master $pin_text $reach $slack]
  puts $used [format "%-20s %-18s %s" [$inst getName] $master $role]
}
close $table
close $used
puts [exec cat [file join $eco_dir mapping.rpt]]

# Chains after the change
set report [open [file join $eco_dir scan_chains.rpt] w]
puts $report [format "%-6s %-10s %7s  %-s" chain domain length "first ... last"]
set index 0
foreach chain $chains {
  set domain [expr {$index == $scan_chain_ring ? $scan_clock_ring : $scan_clock_main}]
  puts $report [format "%-6d %-10s %7d  %s ... %s" $index $domain [llength $chain] \
    [[[lindex $chain 0] getInst] getName] [[[lindex $chain end] getInst] getName]]
  incr index
}
close $report
puts [exec cat [file join $eco_dir scan_chains.rpt]]

set nets_report [open [file join $eco_dir nets_rerouted.txt] w]
foreach name [lsort [dict keys $touched]] {
  puts $nets_report $name
}
close $nets_report

set report [file join $eco_dir eco_timing.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -digits 3 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 1 -digits 3 >> $report
}
puts [exec head -3 $report]

# --------------------------------------------------------------------------
# Revised layout
# --------------------------------------------------------------------------
write_db [file join $eco_dir $design.odb]
write_def [file join $eco_dir $design.def]
write_verilog [file join $eco_dir $design.v]
