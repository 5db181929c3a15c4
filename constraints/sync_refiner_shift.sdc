# ============================================================================
# sync_refiner_shift.sdc - scan shift mode, 25 MHz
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

# clk: chains 0 to 6
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ring_clk: chain 7
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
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

# Shift mode: clock gates open and both resets straight from their ports
set_case_analysis 1 [get_ports scan_mode]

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

# clk domain: FFT stream, result stream, chains 0 to 6 and rst_n
set clk_inputs [get_ports {fft_tdata[*] fft_tvalid fft_tlast fft_tuser[*] res_tready rst_n
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {fft_tready res_tdata[*] res_tvalid
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_arrival -max 10.0 $clk_inputs
set_input_delay  {*}$clk_arrival -min 0.0  $clk_inputs
set_output_delay {*}$clk_arrival -max 10.0 $clk_outputs
set_output_delay {*}$clk_arrival -min 0.0  $clk_outputs

# ring_clk domain: register ring, chain 7 and ring_rst_n
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[7]}]
set_input_delay  {*}$ring_arrival -max 10.0 $ring_inputs
set_input_delay  {*}$ring_arrival -min 0.0  $ring_inputs
set_output_delay {*}$ring_arrival -max 10.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0  $ring_outputs

# Scan enable, to the scan cells of both domains
set_input_delay {*}$clk_arrival  -max 10.0 [get_ports scan_en]
set_input_delay {*}$clk_arrival  -min 0.0  [get_ports scan_en]
set_input_delay {*}$ring_arrival -max 10.0 [get_ports scan_en] -add_delay
set_input_delay {*}$ring_arrival -min 0.0  [get_ports scan_en] -add_delay

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

set synchronizer_stages [get_pins -hierarchical {*_sync.stage_first*/D}]
set held_sets           [get_cells -hierarchical {*hold_set* *hold_cell*}]
set held_status         [get_cells -hierarchical {*status_hold*}]

# The functional crossings stay in the netlist in this mode and keep the
# functional bound of one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $synchronizer_stages
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $synchronizer_stages
# Synchronizer inputs have no hold relation to the capturing clock
set_false_path -hold -from [get_clocks ring_clk] -to $synchronizer_stages
set_false_path -hold -from [get_clocks clk] -to $synchronizer_stages

# In scan mode each reset reaches the other domain's ready synchronizer
# straight from its port, after the port's 10 ns budget, so that path is
# bound by one shift period instead
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $synchronizer_stages

# Held sets keep the functional bound of one clk period
set_max_delay $clk_period -ignore_clock_latency -from $held_sets -to [get_clocks clk]
# A held set stays constant across the copy, so it has no hold relation
set_false_path -hold -from $held_sets -to [get_clocks clk]

# Held status keeps the same bound
set_max_delay $clk_period -ignore_clock_latency -from $held_status -to [get_clocks ring_clk]
# Held status stays constant across the copy, so it has no hold relation
set_false_path -hold -from $held_status -to [get_clocks ring_clk]
