# ==========================================================================
# picture.tcl - image of a placed or routed layout
# ==========================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
read_lef [file join $platform_dir lef sg13g2_tech.lef]
read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
read_lef [file join $sram_dir lef RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
read_def $::env(PICTURE_DEF)

# Cells and banks show through once the grid's wide straps are hidden
set hidden {}
foreach layer {Metal1 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend hidden -display_option [list Layers/$layer false]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$hidden $::env(PICTURE_PNG)
