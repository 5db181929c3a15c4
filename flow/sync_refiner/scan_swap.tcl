# ==========================================================================
# scan_swap.tcl - replace every flip-flop by its scan twin
# ==========================================================================

# The kit's scan_replace crashes once the grid is built, and the twins carry
# extra pins, so each register is rebuilt under its own name and rewired.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_bterm [$block findBTerm $scan_enable_port]
if {$enable_bterm eq "NULL"} {
  flow_fail "no port $scan_enable_port"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_bterm connect $enable_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    if {![$master isBlock] && [lib_cell_is_sequential [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    flow_fail "scan twin $twin_name is not in the library"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  incr swapped
}

# Latches and clock gates stay as they are
foreach entry $kept {
  puts "not swapped: $entry"
}
puts "scan swap: $swapped registers"
if {$swapped == 0} {
  flow_fail "no register was swapped"
}
