# ==========================================================================
# period_path.tcl - the path behind each model's minimum period
# ==========================================================================

source [file join [pwd] flow sync_refiner views_setup.tcl]

set mode  [flow_env VIEWS_MODE shift]
set grade [flow_env VIEWS_GRADE 130]
set report_file [flow_env PERIOD_PATH_REPORT [file join $views_dir period_path_${mode}_$views_corner.rpt]]

read_corner $views_corner
read_physical_libraries
read_def $views_def
read_spef [corner_spef $views_corner]
set ::clock_tree_built 1
read_constraints [list [file join $flow_root constraints ${design}_grade_$grade.sdc] \
                       [file join $flow_root constraints ${design}_$mode.sdc]]

# The endpoint that the period table names for clk
set table [open [file join $views_dir period_${mode}_${views_corner}_$grade.txt]]
set endpoint ""
foreach line [split [read $table] \n] {
  if {[lindex $line 0] eq "clk"} {
    set startpoint [lindex $line 5]
    set endpoint [lindex $line 6]
  }
}
close $table
if {$endpoint eq ""} {
  flow_fail "no clk row in the period table"
}

set stream [open $report_file w]
puts $stream "mode $mode, corner $views_corner, grade $grade: $startpoint to $endpoint"
close $stream
report_checks -from [get_ports $startpoint] -to [get_pins $endpoint] -path_delay max \
  -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report_file
puts [exec cat $report_file]
