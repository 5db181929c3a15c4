# ==========================================================================
# pdn.tcl - rails, straps and macro connections
# ==========================================================================

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# Metal5 straps sit centred in the gaps between reserved tracks. A pitch of
# twelve reserved periods puts VDD and VSS six periods apart, both centred.
set reserved_pitch [expr {[um [[[[ord::get_db] getTech] findLayer $reserved_layer] getPitch]] * $reserved_period}]
set core [$block getCoreArea]
set first_gap [expr {ceil(([um [$core yMin]] - $reserved_pitch / 2.0) / $reserved_pitch) * $reserved_pitch + $reserved_pitch / 2.0}]
set m5_offset [expr {$first_gap - [um [$core yMin]] + 2 * $reserved_pitch}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal4 -width $m4_strap_width -pitch $m4_strap_pitch -offset [expr {$m4_strap_pitch / 4.0}]
add_pdn_stripe -grid core_grid -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4.0}]
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# SRAM supply pins
# --------------------------------------------------------------------------
# The banks' Metal4 supply stripes join the core grid's Metal5 straps
define_pdn_grid -macro -name sram_grid -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}

pdngen
