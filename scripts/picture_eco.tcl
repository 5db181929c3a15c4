# ==========================================================================
# picture_eco.tcl - changed nets of the metal revision
# ==========================================================================

# An error in the session with the GUI would leave it waiting for input, so
# every error ends the session with a failure
if {[catch {
  set flow_root [file normalize [file join [file dirname [info script]] ..]]
  source [file join $flow_root flow sync_refiner setup.tcl]

  set def_file  [flow_env PICTURE_DEF ""]
  set nets_file [flow_env PICTURE_NETS ""]
  set area      [flow_env PICTURE_AREA "1500 640 2000 1000"]
  if {$def_file eq "" || ![file exists $def_file]} {
    flow_fail "revised DEF '$def_file' not found"
  }
  if {$nets_file eq "" || ![file exists $nets_file]} {
    flow_fail "list of changed nets '$nets_file' not found"
  }
  read_physical_libraries
  read_def $def_file

  # Tie nets that only lost loads have nothing left to show
  set shown 0
  foreach name [split [string trim [read [set stream [open $nets_file]]]] \n] {
    if {[string match spare_*_tie*_lo $name]} {
      continue
    }
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      flow_fail "changed net $name is not in the layout"
    }
    gui::highlight_net $name 0
    incr shown
  }
  close $stream
  puts "changed nets shown: $shown"

  # Cells stay visible under the highlighted nets once the wires are hidden
  set hidden {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend hidden -display_option [list Layers/$layer false]
  }
  save_image -area $area -width 800 {*}$hidden $::env(PICTURE_PNG)
} message]} {
  puts "picture_eco: $message"
  exit 1
}
exit
