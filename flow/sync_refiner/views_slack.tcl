# ==========================================================================
# views_slack.tcl - worst slack of each corner, for comparison
# ==========================================================================

proc worst_slack {corner side} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    flow_fail "no constrained path at corner $corner"
  }
  return [get_property [lindex $ends 0] slack]
}

set slack [open $slack_file w]
foreach corner {slow fast} {
  puts $slack [format "%-5s setup %8.4f hold %8.4f" $corner \
                 [worst_slack $corner max] [worst_slack $corner min]]
}
close $slack
