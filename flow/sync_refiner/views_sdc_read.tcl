# ==========================================================================
# views_sdc_read.tcl - written constraints read alone, with their slack
# ==========================================================================

source [file join [file dirname [info script]] views_setup.tcl]

set mode        [flow_env VIEWS_MODE func]
set grade       [flow_env VIEWS_GRADE 130]
set written_sdc [flow_env VIEWS_SDC [file join $views_dir ${design}_${mode}_$grade.sdc]]
set slack_file  [file rootname $written_sdc]_slack_read.txt

define_corners slow fast
foreach corner {slow fast} {
  foreach liberty [dict get $corner_libs $corner] {
    read_liberty -corner $corner $liberty
  }
}
read_physical_libraries
read_def $views_def
foreach corner {slow fast} {
  read_spef -corner $corner [corner_spef $corner]
}

# No helper, no tree flag: the file must stand alone
puts "VIEWS READ SDC BEGIN"
read_sdc $written_sdc
puts "VIEWS READ SDC END"

source [file join $flow_root flow sync_refiner views_slack.tcl]
