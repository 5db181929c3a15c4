# ==========================================================================
# setup.tcl - kit, design and stage settings for sync_refiner
# ==========================================================================

set design sync_refiner
set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $flow_root flow lib.tcl]

# --------------------------------------------------------------------------
# Run folders and inputs
# --------------------------------------------------------------------------
set build_dir   [flow_env FLOW_BUILD_DIR [file join $flow_root build place]]
set netlist     [flow_env FLOW_NETLIST [file join $flow_root build synth $design.v]]
# Constraints as a list: the speed grade's clk period, then mode func
set sdc_file    [flow_env FLOW_SDC [list [file join $flow_root constraints ${design}_grade_130.sdc] \
                                         [file join $flow_root constraints ${design}_func.sdc]]]
set threads     [flow_env FLOW_THREADS 4]
file mkdir $build_dir
set_thread_count $threads

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir     [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set sram_master  RM_IHPSG13_1P_512x32_c2_bm_bist

set tech_lef  [file join $platform_dir lef sg13g2_tech.lef]
set cell_lef  [file join $platform_dir lef sg13g2_stdcell.lef]
set sram_lef  [file join $sram_dir lef $sram_master.lef]
set slow_libs [list \
  [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib] \
  [file join $sram_dir lib ${sram_master}_slow_1p08V_125C.lib]]

# The kit has no SRAM view at -40 C, so the fast corner takes its -55 C one
set fast_libs [list \
  [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib] \
  [file join $sram_dir lib ${sram_master}_fast_1p32V_m55C.lib]]
set rc_script [file join $platform_dir setRC.tcl]

set site       CoreSite
set dont_use   {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# The outline was frozen with the RTL; the floorplan document derives it
set die_width          2180.16
set die_height         1557.36
set core_margin_x      10.56
set core_margin_y      7.56
set start_utilization  0.52
set aspect_ratio       1.4
set aspect_tolerance   0.005
set macro_channel_min  60.0
set macro_halo         15.0

# Bank number to strip and orientation
set bank_strip {
  0 north 1 north 2 north 3 north
  4 south 5 south 6 south 7 south
  8 west
}
set strip_orient {north R0 south MX west R0}

# Pin groups by edge
set pin_groups {
  west_fft  {left  band_above_west_bank {fft_tdata* fft_tvalid fft_tlast fft_tuser* fft_tready rst_n scan_in* scan_en scan_mode}}
  east_res  {right band                 {res_tdata* res_tvalid res_tready scan_out*}}
  north_mid {top   centre_channel       {ring_in_data* ring_in_valid ring_out_data* ring_out_valid ring_clk ring_rst_n clk}}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal4

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
set signal_layers  Metal2-TopMetal1
set clock_layers   Metal4-Metal5
set track_pitch_x  0.48
set track_pitch_y  0.42

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
set rail_width       0.44
set m4_strap_width   1.8
set m4_strap_pitch   40.32
set m5_strap_width   1.0
set m5_strap_pitch   20.16
set tm1_strap_width  5.0
set tm1_strap_pitch  75.6

# --------------------------------------------------------------------------
# Manufacturability rules
# --------------------------------------------------------------------------
set pad_min_signal_pins  5
set pad_sites            1
set reserved_layer       Metal5
set reserved_period      4
set reserved_phase       0
set chip_layer           TopMetal2
set pin_access_reach     2.0
set pin_access_length    6.0

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
set scan_chains_main   7
set scan_chain_ring    7
set scan_clock_main    clk
set scan_clock_ring    ring_clk
set scan_enable_port   scan_en
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
set scan_column_width  40.0
set sync_first_stage   {*stage_first*}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density      0.62
set port_buffer        sg13g2_buf_4
set wns_target         -0.43

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# Clusters on a grid over the band, one more in each channel between banks,
# and a gate-only group beside each bank's read registers; the floorplan
# document derives the mix, pitch and reach. Every input is tied low through
# the cluster's own tie cells, which asserts the flip-flops' reset.
set spare_grid_columns  11
set spare_grid_rows     6
set spare_mix {
  dff  sg13g2_sdfrbpq_1 2
  nand sg13g2_nand2_1   2
  nor  sg13g2_nor2_1    2
  inv  sg13g2_inv_1     2
  mux  sg13g2_mux2_1    1
  xor  sg13g2_xor2_1    1
  aoi  sg13g2_a21oi_1   1
  oai  sg13g2_o21ai_1   1
  buf  sg13g2_buf_4     1
}
set spare_bank_mix {
  mux  sg13g2_mux2_1    1
  nand sg13g2_nand2_1   2
  inv  sg13g2_inv_1     1
}
# Gate-only groups per bank, spread along its pin edge, and the distance of
# their row from the edge of the bank's halo
set spare_bank_groups    11
set spare_bank_inset     11.0
set spare_bank_end       8.0
set spare_tie_cell       sg13g2_tielo
set spare_tie_fanout     8
set spare_row_width      30.0
set spare_channel_inset  50.0
set spare_bank_clearance 25.0
# Farthest a bank read register may sit from its place in its bank's row,
# Manhattan um after the timing-driven placement, inside the check's 30 um
set read_row_reach       20.0
set spare_density_window 40.0
set spare_density_limit  0.85

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree's leaves too
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_options          {}

# Lead of each bank clock pin over its read registers, ns at the slow corner
# without derates, for about +0.35 ns on each bank's worst read path at
# 7.692 ns; the floorplan document derives them
set bank_clock_offsets {
  0 0.30  1 0.39  2 0.32
  3 0.26  4 0.29  5 0.36
  6 0.26  7 0.29  8 0.32
}

# Bank clock pins are held back in steps of one buffer
set clock_pad_buffer     sg13g2_buf_2
set clock_balance_step   0.04
set clock_balance_rounds 20
set hold_margin          0.1
# Repair after the tree and at global route aims above zero, since sign-off
# read the bank paths up to 0.1 ns worse than the flow's estimate
set setup_margin         0.2

# Sign-off read hold into the SRAM inputs at the fast corner 0.1 ns worse
# than the flow's estimate, so repair sees 0.1 ns more hold uncertainty at
# the banks' clock pins than the constraints' 50 ps
set bank_hold_uncertainty 0.15

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
set trunk_rounds 3
set antenna_diode sg13g2_antennanp

# --------------------------------------------------------------------------
# Final
# --------------------------------------------------------------------------
# No decap cells: placed after routing they break Metal1 spacing
set fill_cells   {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# --------------------------------------------------------------------------
# Configuration
# --------------------------------------------------------------------------
# A derivative layout of the same level keeps its own outline, pins, clock
# and ECO settings in a block folder of its own, read over the ones above
set block_dir [file normalize [flow_env FLOW_BLOCK_DIR [file dirname [info script]]]]
if {$block_dir ne [file normalize [file dirname [info script]]]} {
  source [file join $block_dir setup.tcl]
}

# --------------------------------------------------------------------------
# Tool hooks
# --------------------------------------------------------------------------
# Options of the team's own tools come from tools/, and only there
set hooks [flow_env FLOW_HOOKS ""]
if {$hooks ne ""} {
  source $hooks
}
