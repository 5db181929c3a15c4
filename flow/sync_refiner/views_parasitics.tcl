# ==========================================================================
# views_parasitics.tcl - parasitics of the final layout at one corner
# ==========================================================================

source [file join [file dirname [info script]] views_setup.tcl]

read_physical_libraries
read_def $views_def

extract_parasitics -ext_model_file $rcx_rules
set scale [dict get $corner_cap_scale $views_corner]
adjust_rc -gndc_factor $scale -cc_factor $scale
write_spef [corner_spef $views_corner]
