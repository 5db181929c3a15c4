# ==========================================================================
# views_model.tcl - Liberty timing model of the block at one corner
# ==========================================================================

source [file join [file dirname [info script]] views_setup.tcl]

read_corner $views_corner
read_physical_libraries
read_def $views_def
read_spef [corner_spef $views_corner]

# The functional constraints without their driving cell, which would
# otherwise be counted into every arc of the model
set ::clock_tree_built 1
read_constraints [file join $views_dir ${design}_func_model.sdc]

set library ${design}_$views_corner
set raw_file [file join $views_dir $library.raw.lib]
write_timing_model -library_name $library -cell_name $design $raw_file

# --------------------------------------------------------------------------
# Banner
# --------------------------------------------------------------------------
# The writer's own comments name it and its version, so they give way to
# the banner; the rest of the file is kept byte for byte
set input [open $raw_file r]
set text [read $input]
close $input
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*/\*.*\*/\s*$}]

set output [open [file join $views_dir $library.lib] w]
puts $output [views_banner $library.lib "/*" "*/"]
puts -nonewline $output [join $lines \n]
close $output
file delete $raw_file
