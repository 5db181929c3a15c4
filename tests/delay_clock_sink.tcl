# ==========================================================================
# delay_clock_sink.tcl - layout copy with one clock pin delayed
# ==========================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow sync_refiner setup.tcl]

set sink_pattern [flow_env DELAY_SINK {u_result_stream.store*}]
set stages       [flow_env DELAY_STAGES 16]
set buffer_name  sg13g2_buf_1

read_physical_libraries
read_def $::env(DELAY_DEF_IN)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Sink
# --------------------------------------------------------------------------
set sink ""
foreach inst [$block getInsts] {
  if {[string match $sink_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set sink $inst
    break
  }
}
if {$sink eq ""} {
  flow_fail "no register matches $sink_pattern"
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

write_def $::env(DELAY_DEF_OUT)
