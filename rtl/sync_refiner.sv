// ============================================================================
// sync_refiner.sv - PBCH DMRS sync refiner top level
// ============================================================================

module sync_refiner #(
  parameter int LANES = sync_refiner_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] fft_tdata,
  input  logic        fft_tvalid,
  input  logic        fft_tlast,
  input  logic [15:0] fft_tuser,
  output logic        fft_tready,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // The layout stitches the chains onto scan_en and scan_in
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  import sync_refiner_pkg::*;

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic clk_rst_n;
  logic ring_side_rst_n;

  reset_sync u_reset_sync_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (clk_rst_n)
  );

  reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_side_rst_n)
  );

  // --------------------------------------------------------------------------
  // Capture and banks
  // --------------------------------------------------------------------------

  logic [2:0]       cell_enable;
  logic [2:0][1:0]  cell_offset;
  logic             elem_write;
  logic [3:0]       elem_bank;
  logic [8:0]       elem_address;
  logic [31:0]      elem_data;
  logic             rewrite_enable;
  logic             rewrite_write;
  logic [3:0]       rewrite_bank;
  logic [8:0]       rewrite_address;
  logic [31:0]      rewrite_data;
  logic [31:0]      rewrite_read_data;
  logic [3:0]       write_bank;
  logic             burst_switch;
  logic             rewrite_busy;
  logic [3:0]       rewrite_busy_bank;
  logic             block_valid;
  logic [1:0]       block_cell;
  logic [3:0]       block_bank;
  logic             block_clear;
  logic [1:0]       clear_cell;
  logic [3:0]       clear_bank;

  logic [2:0]       identity_change;
  logic             prepare;
  logic [1:0]       prepare_cell;
  logic             prepared;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       slot_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][11:0] slot_burst;
  logic             read_start;
  logic             issue_valid;
  logic [2:0]       issue_slot;
  logic [7:0]       issue_element;
  logic             issue_pass_first;
  logic             issue_pass_last;
  logic             issue_step_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             stream_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]      stream_i;
  logic [11:0]      stream_q;
  logic             overrun;
  logic [2:0]       window_full;
  logic [2:0]       fresh_pulse;

  capture_writer u_capture_writer (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .fft_tdata         (fft_tdata),
    .fft_tvalid        (fft_tvalid),
    .fft_tlast         (fft_tlast),
    .fft_tuser         (fft_tuser),
    .fft_tready        (fft_tready),
    .cell_enable       (cell_enable),
    .cell_offset       (cell_offset),
    .identity_change   (identity_change),
    .elem_write        (elem_write),
    .elem_bank         (elem_bank),
    .elem_address      (elem_address),
    .elem_data         (elem_data),
    .rewrite_enable    (rewrite_enable),
    .rewrite_write     (rewrite_write),
    .rewrite_bank      (rewrite_bank),
    .rewrite_address   (rewrite_address),
    .rewrite_data      (rewrite_data),
    .rewrite_read_data (rewrite_read_data),
    .write_bank        (write_bank),
    .burst_switch      (burst_switch),
    .rewrite_busy      (rewrite_busy),
    .rewrite_busy_bank (rewrite_busy_bank),
    .block_valid       (block_valid),
    .block_cell        (block_cell),
    .block_bank        (block_bank),
    .block_clear       (block_clear),
    .clear_cell        (clear_cell),
    .clear_bank        (clear_bank)
  );

  bank_array #(
    .LANES (LANES)
  ) u_bank_array (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .elem_write        (elem_write),
    .elem_bank         (elem_bank),
    .elem_address      (elem_address),
    .elem_data         (elem_data),
    .rewrite_enable    (rewrite_enable),
    .rewrite_write     (rewrite_write),
    .rewrite_bank      (rewrite_bank),
    .rewrite_address   (rewrite_address),
    .rewrite_data      (rewrite_data),
    .rewrite_read_data (rewrite_read_data),
    .write_bank        (write_bank),
    .burst_switch      (burst_switch),
    .rewrite_busy      (rewrite_busy),
    .rewrite_busy_bank (rewrite_busy_bank),
    .block_valid       (block_valid),
    .block_cell        (block_cell),
    .block_bank        (block_bank),
    .block_clear       (block_clear),
    .clear_cell        (clear_cell),
    .clear_bank        (clear_bank),
    .identity_change   (identity_change),
    .prepare           (prepare),
    .prepare_cell      (prepare_cell),
    .prepared          (prepared),
    .slot_valid        (slot_valid),
    .slot_burst        (slot_burst),
    .read_start        (read_start),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_element     (issue_element),
    .issue_pass_first  (issue_pass_first),
    .issue_pass_last   (issue_pass_last),
    .issue_step_last   (issue_step_last),
    .stream_valid      (stream_valid),
    .stream_i          (stream_i),
    .stream_q          (stream_q),
    .overrun           (overrun),
    .window_full       (window_full),
    .fresh_pulse       (fresh_pulse)
  );

  // --------------------------------------------------------------------------
  // Register ring and configuration crossing
  // --------------------------------------------------------------------------

  cell_set_t    [2:0] ring_sets;
  logic         [2:0] commit_pulse;
  logic         [2:0] set_written;
  logic         [2:0] committed;
  logic         [2:0] queued;
  logic               clk_domain_ready;
  cell_status_t [2:0] ring_status;
  logic               cfg_valid;
  logic         [1:0] cfg_cell;
  cell_set_t          cfg_set;
  logic               cfg_apply;
  cell_status_t [2:0] status;

  ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_side_rst_n),
    .scan_en          (scan_en),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ring_sets        (ring_sets),
    .commit_pulse     (commit_pulse),
    .set_written      (set_written),
    .committed        (committed),
    .queued           (queued),
    .clk_domain_ready (clk_domain_ready),
    .ring_status      (ring_status)
  );

  config_sync u_config_sync (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_side_rst_n),
    .scan_en          (scan_en),
    .ring_sets        (ring_sets),
    .commit_pulse     (commit_pulse),
    .set_written      (set_written),
    .committed        (committed),
    .queued           (queued),
    .clk_domain_ready (clk_domain_ready),
    .ring_status      (ring_status),
    .cfg_valid        (cfg_valid),
    .cfg_cell         (cfg_cell),
    .cfg_set          (cfg_set),
    .cfg_apply        (cfg_apply),
    .status           (status)
  );

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic [2:0]             state_load;
  logic [9:0]             load_nid;
  logic [2:0]             state_advance;
  logic [1:0]             run_cell;
  logic                   ramp_clear;
  logic                   ramp_start;
  logic [15:0]            ramp_da;
  logic [15:0]            ramp_dr;
  logic [15:0]            ramp_sa;
  logic [15:0]            ramp_sr;
  logic [11:0]            ramp_nref;
  logic                   ramp_ready;
  logic                   lanes_active;
  logic                   step_abort;
  logic                   step_queued;
  logic [15:0]            centre_tc;
  logic [15:0]            centre_fc;
  logic [15:0]            half_th;
  logic [15:0]            half_fh;
  logic [15:0]            half_th3;
  logic [15:0]            half_fh3;
  logic [1:0]             dmrs_offset;
  logic                   acc_valid;
  logic                   acc_pass_first;
  logic                   acc_pass_last;
  logic                   acc_step_last;
  logic [LANES-1:0][24:0] lane_metric;
  logic [LANES-1:0][2:0]  lane_hypothesis;
  logic                   record_push;
  logic [63:0]            record_data;
  logic [3:0]             record_count;

  decision_unit #(
    .LANES (LANES)
  ) u_decision_unit (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_cell        (cfg_cell),
    .cfg_set         (cfg_set),
    .cfg_apply       (cfg_apply),
    .status          (status),
    .cell_enable     (cell_enable),
    .cell_offset     (cell_offset),
    .identity_change (identity_change),
    .prepare         (prepare),
    .prepare_cell    (prepare_cell),
    .prepared        (prepared),
    .read_start      (read_start),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_pass_last (issue_pass_last),
    .issue_step_last (issue_step_last),
    .overrun         (overrun),
    .window_full     (window_full),
    .fresh_pulse     (fresh_pulse),
    .state_load      (state_load),
    .load_nid        (load_nid),
    .state_advance   (state_advance),
    .run_cell        (run_cell),
    .ramp_clear      (ramp_clear),
    .ramp_start      (ramp_start),
    .ramp_da         (ramp_da),
    .ramp_dr         (ramp_dr),
    .ramp_sa         (ramp_sa),
    .ramp_sr         (ramp_sr),
    .ramp_nref       (ramp_nref),
    .ramp_ready      (ramp_ready),
    .lanes_active    (lanes_active),
    .step_abort      (step_abort),
    .step_queued     (step_queued),
    .centre_tc       (centre_tc),
    .centre_fc       (centre_fc),
    .half_th         (half_th),
    .half_fh         (half_fh),
    .half_th3        (half_th3),
    .half_fh3        (half_fh3),
    .dmrs_offset     (dmrs_offset),
    .acc_valid       (acc_valid),
    .acc_pass_last   (acc_pass_last),
    .acc_step_last   (acc_step_last),
    .lane_metric     (lane_metric),
    .lane_hypothesis (lane_hypothesis),
    .record_push     (record_push),
    .record_data     (record_data),
    .record_count    (record_count)
  );

  // --------------------------------------------------------------------------
  // Phase ramp and Gold sequences
  // --------------------------------------------------------------------------

  logic                   mark_valid;
  logic                   mark_pass_first;
  logic                   mark_pass_last;
  logic                   mark_step_last;
  logic                   mark_slot_first;
  logic                   mark_symbol_first;
  logic                   mark_jump;
  logic [15:0]            ramp_phase;
  logic [11:0]            element_i;
  logic [11:0]            element_q;
  logic                   gold_valid;
  logic                   gold_first;
  logic [1:0]             x1_bits;
  logic [7:0][1:0]        gold_bits;

  ramp_generator u_ramp_generator (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .ramp_clear        (ramp_clear),
    .ramp_start        (ramp_start),
    .slot_burst        (slot_burst),
    .set_da            (ramp_da),
    .set_dr            (ramp_dr),
    .set_sa            (ramp_sa),
    .set_sr            (ramp_sr),
    .set_nref          (ramp_nref),
    .ramp_ready        (ramp_ready),
    .read_start        (read_start),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_element     (issue_element),
    .issue_pass_first  (issue_pass_first),
    .issue_pass_last   (issue_pass_last),
    .issue_step_last   (issue_step_last),
    .stream_i          (stream_i),
    .stream_q          (stream_q),
    .mark_valid        (mark_valid),
    .mark_pass_first   (mark_pass_first),
    .mark_pass_last    (mark_pass_last),
    .mark_step_last    (mark_step_last),
    .mark_slot_first   (mark_slot_first),
    .mark_symbol_first (mark_symbol_first),
    .mark_jump         (mark_jump),
    .ramp_phase        (ramp_phase),
    .element_i         (element_i),
    .element_q         (element_q),
    .acc_valid         (acc_valid),
    .acc_pass_first    (acc_pass_first),
    .acc_pass_last     (acc_pass_last),
    .acc_step_last     (acc_step_last)
  );

  gold_common u_gold_common (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .issue_valid   (issue_valid),
    .issue_element (issue_element),
    .run_valid     (gold_valid),
    .run_first     (gold_first),
    .x1_bits       (x1_bits)
  );

  for (genvar h = 0; h < HYPOTHESES; h++) begin : gen_gold
    gold_generator #(
      .HYPOTHESIS (h)
    ) u_gold_generator (
      .clk           (clk),
      .scan_en       (scan_en),
      .state_load    (state_load),
      .load_nid      (load_nid),
      .state_advance (state_advance),
      .run_valid     (gold_valid),
      .run_first     (gold_first),
      .run_cell      (run_cell),
      .x1_bits       (x1_bits),
      .gold_bits     (gold_bits[h])
    );
  end

  // --------------------------------------------------------------------------
  // Correlator lanes
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    correlator_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_correlator_lane (
      .clk               (clk),
      .rst_n             (clk_rst_n),
      .scan_en           (scan_en),
      .lanes_active      (lanes_active),
      .step_abort        (step_abort),
      .step_queued       (step_queued),
      .centre_tc         (centre_tc),
      .centre_fc         (centre_fc),
      .half_th           (half_th),
      .half_fh           (half_fh),
      .half_th3          (half_th3),
      .half_fh3          (half_fh3),
      .dmrs_offset       (dmrs_offset),
      .mark_valid        (mark_valid),
      .mark_pass_first   (mark_pass_first),
      .mark_pass_last    (mark_pass_last),
      .mark_step_last    (mark_step_last),
      .mark_slot_first   (mark_slot_first),
      .mark_symbol_first (mark_symbol_first),
      .mark_jump         (mark_jump),
      .ramp_phase        (ramp_phase),
      .element_i         (element_i),
      .element_q         (element_q),
      .acc_valid         (acc_valid),
      .acc_pass_first    (acc_pass_first),
      .acc_pass_last     (acc_pass_last),
      .acc_step_last     (acc_step_last),
      .gold_bits         (gold_bits),
      .lane_metric       (lane_metric[l]),
      .lane_hypothesis   (lane_hypothesis[l])
    );
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  result_stream u_result_stream (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .record_push  (record_push),
    .record_data  (record_data),
    .record_count (record_count),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready)
  );

endmodule
