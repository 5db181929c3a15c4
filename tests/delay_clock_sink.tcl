# ==========================================================================
# delay_clock_sink.tcl - layout copy with one clock pin delayed
# ==========================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow sync_refiner setup.tcl]

set sink_pattern [flow_env DELAY_SINK *]
set stages       [flow_env DELAY_STAGES 24]
set buffer_name  sg13g2_buf_1

read_physical_libraries
read_def $::env(DELAY_DEF_IN)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Sink
# --------------------------------------------------------------------------
# The first flip-flop on clk whose name matches
set sink ""
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || ![string match $sink_pattern [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [clock_source $pin] eq "clk"} {
    set sink $inst
    break
  }
}
if {$sink eq ""} {
  flow_fail "no flip-flop on clk matches $sink_pattern"
}
set clock_pin [$sink findITerm CLK]
set clock_net [$clock_pin getNet]

# --------------------------------------------------------------------------
# Buffer chain in front of its clock pin
# --------------------------------------------------------------------------
# The buffers stay unplaced, and the leaf net loses its wires, because
# extraction refuses metal that touches another net's pin. Only cell delays
# and pin loads then count on this branch.
set master [[ord::get_db] findMaster $buffer_name]
set wire [$clock_net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
$clock_pin disconnect
set driven $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master delayed_clock_buffer_$stage]
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block delayed_clock_net_$stage]
  [$buffer findITerm X] connect $driven
}
$clock_pin connect $driven
puts "[$sink getName]: $stages buffers in front of CLK"

# Pin name as the timer prints it, for the check of the report
set sink_file [open $::env(DELAY_DEF_OUT).sink w]
puts $sink_file "[string map {\\ {}} [$sink getName]]/CLK"
close $sink_file

write_def $::env(DELAY_DEF_OUT)
