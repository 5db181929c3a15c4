# ============================================================================
# sync_refiner_func.sdc - functional mode, clk at the speed grade's period
# ============================================================================

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The clk period comes from the grade's file, read first; every bound of one
# clk period below follows it
if {![info exists ::clk_period]} {
  error "no speed grade: read sync_refiner_grade_115.sdc or sync_refiner_grade_130.sdc first"
}
set clk_period $::clk_period

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk: capture, banks, search and results
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ring_clk: ring node and register file
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# Built trees
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: clock gates follow their enables and resets pass their synchronizers
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: every scan cell takes its functional data
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and design rules
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# FFT stream, west edge
set fft_inputs [get_ports {fft_tdata[*] fft_tvalid fft_tlast fft_tuser[*]}]
set_input_delay  {*}$clk_arrival -max 3.9 $fft_inputs
set_input_delay  {*}$clk_arrival -min 0.0 $fft_inputs
set_output_delay {*}$clk_arrival -max 3.9 [get_ports fft_tready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports fft_tready]

# Result stream, east edge
set res_outputs [get_ports {res_tdata[*] res_tvalid}]
set_output_delay {*}$clk_arrival -max 4.3 $res_outputs
set_output_delay {*}$clk_arrival -min 0.0 $res_outputs
set_input_delay  {*}$clk_arrival -max 4.3 [get_ports res_tready]
set_input_delay  {*}$clk_arrival -min 0.0 [get_ports res_tready]

# Register ring, north edge
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay  {*}$ring_arrival -max 20.0 $ring_inputs
set_input_delay  {*}$ring_arrival -min 0.0  $ring_inputs
set_output_delay {*}$ring_arrival -max 20.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0  $ring_outputs

# Scan chains: 0 to 6 on clk, 7 on ring_clk; inputs west, outputs east
set_input_delay  {*}$clk_arrival  -max 3.9 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$clk_arrival  -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$ring_arrival -max 3.9 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_arrival  -max 4.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_arrival  -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_arrival -max 4.3 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set clk_reset_stages  [get_cells -hierarchical {*u_reset_sync_clk.stage_*}]
set ring_reset_stages [get_cells -hierarchical {*u_reset_sync_ring.stage_*}]

# Zero delay on the resets' own clocks, so that the bounds below start at the ports
set_input_delay {*}$clk_arrival  0.0 [get_ports rst_n]
set_input_delay {*}$ring_arrival 0.0 [get_ports ring_rst_n]

# rst_n is asserted at any time and released through its synchronizer, so
# only its path to the synchronizer's clears is bounded, to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $clk_reset_stages
# rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n] -to $clk_reset_stages

# ring_rst_n is handled like rst_n, with the same bound
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_stages
# ring_rst_n has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_stages

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

set synchronizer_stages [get_pins -hierarchical {*_sync.stage_first*/D}]
set held_sets           [get_cells -hierarchical {*hold_set* *hold_cell*}]
set held_status         [get_cells -hierarchical {*status_hold*}]

# Toggles and resets into a two-flop synchronizer: one clk period, the
# shorter of the two, bounds the skew between bits that cross together
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $synchronizer_stages
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $synchronizer_stages
# Synchronizer inputs have no hold relation to the capturing clock
set_false_path -hold -from [get_clocks ring_clk] -to $synchronizer_stages
set_false_path -hold -from [get_clocks clk] -to $synchronizer_stages

# A held set is copied at least three clk edges after its toggle is first
# sampled, so a bound of one clk period keeps it settled for the copy
set_max_delay $clk_period -ignore_clock_latency -from $held_sets -to [get_clocks clk]
# A held set stays constant across the copy, so it has no hold relation
set_false_path -hold -from $held_sets -to [get_clocks clk]

# Held status is copied at least three ring_clk edges after its toggle is
# first sampled, and takes the same bound as the sets
set_max_delay $clk_period -ignore_clock_latency -from $held_status -to [get_clocks ring_clk]
# Held status stays constant across the copy, so it has no hold relation
set_false_path -hold -from $held_status -to [get_clocks ring_clk]
