# ==========================================================================
# scan_stitch.tcl - chains by domain and location
# ==========================================================================

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Scan registers by clock domain
# --------------------------------------------------------------------------
# Spares never join a chain
set spare_set [dict create]
foreach name [spare_names] {
  dict set spare_set $name 1
}
set domain_registers [dict create $scan_clock_main {} $scan_clock_ring {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $spare_set [$inst getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domain_registers $source]} {
    flow_fail "register [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_registers $source [list $inst [um $x] [um $y]]
}

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------
# Chains run west to east in horizontal stripes, and each stripe is walked
# in columns that alternate up and down.
proc order_stripe {registers column_width} {
  set columns [dict create]
  foreach register $registers {
    set column [expr {int(floor([lindex $register 1] / $column_width))}]
    dict lappend columns $column $register
  }
  set ordered {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set upward [expr {!$upward}]
  }
  return $ordered
}

proc split_stripes {registers count column_width} {
  set sorted [lsort -real -index 2 $registers]
  set total [llength $sorted]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {($index * $total) / $count}]
    set last [expr {(($index + 1) * $total) / $count - 1}]
    lappend chains [order_stripe [lrange $sorted $first $last] $column_width]
  }
  return $chains
}

# A synchronizer's first stage must not drive a scan output, so the tail is
# rotated until another register ends the chain.
proc fix_chain_end {chain} {
  set length [llength $chain]
  for {set tries 0} {$tries < $length} {incr tries} {
    set last [lindex $chain end]
    if {![string match $::sync_first_stage [[lindex $last 0] getName]]} {
      return $chain
    }
    set chain [linsert [lrange $chain 0 end-1] end-1 $last]
  }
  flow_fail "every register of a chain is a synchronizer's first stage"
}

set chains [split_stripes [dict get $domain_registers $scan_clock_main] $scan_chains_main $scan_column_width]
lappend chains [order_stripe [dict get $domain_registers $scan_clock_ring] $scan_column_width]
if {[llength [dict get $domain_registers $scan_clock_ring]] == 0} {
  flow_fail "no register in the $scan_clock_ring domain"
}

# --------------------------------------------------------------------------
# Wiring
# --------------------------------------------------------------------------
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Drops the tie cells and buffers that held a scan output low
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

set report [open [file join $build_dir scan_chains.rpt] w]
puts $report [format "%-6s %-10s %7s  %-s" chain domain length "first ... last"]
set chain_index 0
foreach chain $chains {
  set chain [fix_chain_end $chain]
  set domain [expr {$chain_index == $scan_chain_ring ? $scan_clock_ring : $scan_clock_main}]

  set previous [port_net "scan_in\[$chain_index\]"]
  foreach register $chain {
    set inst [lindex $register 0]
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net [$inst findITerm Q]]
  }

  set out_bterm [$block findBTerm "scan_out\[$chain_index\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    remove_dangling $old_net
  }
  $out_bterm connect $previous

  puts $report [format "%-6d %-10s %7d  %s ... %s" $chain_index $domain [llength $chain] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  incr chain_index
}
close $report
puts [exec cat [file join $build_dir scan_chains.rpt]]
