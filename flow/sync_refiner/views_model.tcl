# ==========================================================================
# views_model.tcl - Liberty timing model of the block at one corner
# ==========================================================================

source [file join [file dirname [info script]] views_setup.tcl]

set mode   [flow_env VIEWS_MODE func]
set grades [flow_env VIEWS_GRADES {115 130}]

read_corner $views_corner
read_physical_libraries
read_def $views_def
read_spef [corner_spef $views_corner]

# The mode's constraints after the grade's period, without their driving
# cell, which would otherwise be counted into every arc of the model
set ::clock_tree_built 1
read_constraints [file join $views_dir ${design}_${mode}_model.sdc]

if {$mode eq "func"} {
  set library ${design}_$views_corner
} else {
  set library ${design}_${mode}_$views_corner
}
set raw_file [file join $views_dir $library.raw.lib]
write_timing_model -library_name $library -cell_name $design $raw_file

# --------------------------------------------------------------------------
# Banner
# --------------------------------------------------------------------------
# The writer's own comments name it and its version, so they give way to
# the banner; the rest of the file is kept byte for byte but for the
# minimum periods below
set input [open $raw_file r]
set text [read $input]
close $input
set text [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*/\*.*\*/\s*$}] \n]

# --------------------------------------------------------------------------
# Minimum periods
# --------------------------------------------------------------------------
# The writer states each clock's register paths without derates and
# uncertainty (7.333 ns for clk at slow on the layout of release 1.0, where
# sign-off needed 7.747 ns). Each is replaced by the largest figure of flat
# timing with the committed constraints over the speed grades, rounded up
# to the picosecond, so that a chip timed at a grade's period cannot pass a
# block that sign-off fails.
set signoff_periods [dict create]
foreach grade $grades {
  set period_file [file join $views_dir period_${mode}_${views_corner}_$grade.txt]
  set input [open $period_file r]
  gets $input
  while {[gets $input line] >= 0} {
    lassign $line clock period slack min_period
    dict lappend signoff_periods $clock $grade $min_period
  }
  close $input
}

set check_pattern {(\n *)timing\(\) \{\n\s*related_pin : "CLOCK";\n\s*timing_type : minimum_period;\n[^\}]*\}\n[^\}]*\}\n\s*\}}
set written_clocks {}
dict for {clock figures} $signoff_periods {
  set pattern [string map [list CLOCK $clock] $check_pattern]
  if {![regexp -indices $pattern $text check_range indent_range]} {
    puts "minimum period of $clock: none in the model"
    continue
  }
  set check [string range $text {*}$check_range]
  set indent [string range $text {*}$indent_range]
  set values [regexp -all -inline {values\("([0-9.eE+-]+)"\)} $check]
  set nominal [tcl::mathfunc::max {*}[lmap {match value} $values {set value}]]

  set largest [tcl::mathfunc::max {*}[dict values $figures]]
  if {$largest < $nominal} {
    flow_fail "the flat minimum period of $clock, $largest ns, is below the writer's $nominal ns"
  }
  set written [format %.3f [expr {ceil($largest * 1000.0 - 1e-6) / 1000.0}]]
  set check [regsub -all {values\("[0-9.eE+-]+"\)} $check "values(\"$written\")"]
  set figure_text [join [lmap {grade figure} $figures {format "%s ns at grade %s" $figure $grade}] " and "]
  set comment "${indent}/* $clock minimum period: flat timing with the committed constraints, OCV and setup\
               uncertainty needs $figure_text; the writer's nominal figure is $nominal ns */"
  set text [string replace $text {*}$check_range "$comment$check"]
  puts "minimum period of $clock: writer $nominal ns, flat $figure_text, written $written ns"
  lappend written_clocks $clock
}
if {"clk" ni $written_clocks} {
  flow_fail "the model of $library carries no minimum period for clk"
}

set output [open [file join $views_dir $library.lib] w]
puts $output [views_banner $library.lib "/*" "*/"]
puts -nonewline $output $text
close $output
file delete $raw_file
