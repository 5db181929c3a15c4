# ==========================================================================
# views_period.tcl - sign-off minimum period of each clock
# ==========================================================================

source [file join [file dirname [info script]] views_setup.tcl]

set mode        [flow_env VIEWS_MODE func]
set grade       [flow_env VIEWS_GRADE 130]
set period_file [file join $views_dir period_${mode}_${views_corner}_$grade.txt]

# --------------------------------------------------------------------------
# Layout and committed constraints
# --------------------------------------------------------------------------
# One corner a session, as sign-off times it, with derates and uncertainty
read_corner $views_corner
read_physical_libraries
read_def $views_def
read_spef [corner_spef $views_corner]

set ::clock_tree_built 1
read_constraints [list [file join $flow_root constraints ${design}_grade_$grade.sdc] \
                       [file join $flow_root constraints ${design}_$mode.sdc]]

# --------------------------------------------------------------------------
# Minimum period
# --------------------------------------------------------------------------
# Period less the worst slack of every late check that the clock captures.
# A set_max_delay bound counts only where it equals the capturing clock's
# period, because any other bound stays put when the clock is made faster.
# Every bound here ignores clock latency, so it is the required time plus
# the setup margin.
proc follows_period {path_end period} {
  if {![$path_end is_path_delay]} {
    return 1
  }
  set bound [expr {([$path_end data_required_time] + [$path_end margin]) * 1e9}]
  return [expr {abs($bound - $period) < 0.0005}]
}

set table [open $period_file w]
puts $table [format "%-9s %9s %10s %10s %10s  %s  %s" clock period slack min_period internal startpoint endpoint]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set period [get_property [get_clocks $clock] period]
  set ends [find_timing_paths -to [get_clocks $clock] -path_delay max -sort_by_slack \
              -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  foreach path_end $ends {
    if {[follows_period $path_end $period]} {
      set worst $path_end
      break
    }
  }
  if {$worst eq ""} {
    flow_fail "no check captured by $clock follows its period"
  }

  set slack [get_property $worst slack]
  set startpoint [get_full_name [get_property $worst startpoint]]
  set endpoint [get_full_name [get_property $worst endpoint]]

  # Register to register alone, for reference; this search frees the path
  # ends found above
  set internal [expr {[sta::find_clk_min_period [get_clocks $clock] 0] * 1e9}]

  puts $table [format "%-9s %9.4f %10.6f %10.6f %10.6f  %s  %s" $clock $period $slack \
                 [expr {$period - $slack}] $internal $startpoint $endpoint]
}
close $table
