# ============================================================================
# unclocked_register.tcl - placed design with one register's clock cut
# ============================================================================

source [file join [pwd] flow sync_refiner setup.tcl]
load_stage placed

# The result stream's first register that has a scan twin
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  if {[string match u_result_stream.* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  flow_fail "no register of the result stream found"
}
puts "clock pin cut: [$victim getName]"
[$victim findITerm CLK] disconnect

require_constrained_but_spares
