// ============================================================================
// overrun_model.sv - decision unit, bank array and marker delay
// ============================================================================

module overrun_model #(
  parameter int LANES = sync_refiner_pkg::LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Capture writer side of the bank array
  input  logic                         elem_write,
  input  logic [3:0]                   elem_bank,
  input  logic [8:0]                   elem_address,
  input  logic [31:0]                  elem_data,
  input  logic                         rewrite_enable,
  input  logic                         rewrite_write,
  input  logic [3:0]                   rewrite_bank,
  input  logic [8:0]                   rewrite_address,
  input  logic [31:0]                  rewrite_data,
  input  logic [3:0]                   write_bank,
  input  logic                         burst_switch,
  input  logic                         rewrite_busy,
  input  logic [3:0]                   rewrite_busy_bank,
  input  logic                         block_valid,
  input  logic [1:0]                   block_cell,
  input  logic [3:0]                   block_bank,

  // Configuration crossing and result stream
  input  logic                         cfg_valid,
  input  logic [1:0]                   cfg_cell,
  input  sync_refiner_pkg::cell_set_t  cfg_set,
  input  logic [3:0]                   record_count,

  // Lane results
  input  logic [LANES-1:0][24:0]       lane_metric,
  input  logic [LANES-1:0][2:0]        lane_hypothesis,

  // Early ends of the Gold start and of a slot
  input  logic [2:0]                   gold_end,
  input  logic                         slot_end,

  output logic                         record_push
);

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic [2:0]       identity_change;
  logic             prepare;
  logic [1:0]       prepare_cell;
  logic             prepared;
  logic [7:0][11:0] slot_burst;
  logic             read_start;
  logic             issue_valid;
  logic [2:0]       issue_slot;
  logic [7:0]       issue_element;
  logic             issue_pass_first;
  logic             issue_pass_last;
  logic             issue_step_last;
  logic [11:0]      stream_i;
  logic [11:0]      stream_q;
  logic             overrun;
  logic [2:0]       window_full;
  logic [2:0]       fresh_pulse;
  logic             ramp_clear;
  logic             ramp_start;
  logic [15:0]      ramp_da;
  logic [15:0]      ramp_dr;
  logic [15:0]      ramp_sa;
  logic [15:0]      ramp_sr;
  logic [11:0]      ramp_nref;
  logic             ramp_ready;
  logic             acc_valid;
  logic             acc_pass_last;
  logic             acc_step_last;

  bank_array #(
    .LANES (LANES)
  ) u_bank_array (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .elem_write        (elem_write),
    .elem_bank         (elem_bank),
    .elem_address      (elem_address),
    .elem_data         (elem_data),
    .rewrite_enable    (rewrite_enable),
    .rewrite_write     (rewrite_write),
    .rewrite_bank      (rewrite_bank),
    .rewrite_address   (rewrite_address),
    .rewrite_data      (rewrite_data),
    .rewrite_read_data (),
    .write_bank        (write_bank),
    .burst_switch      (burst_switch),
    .rewrite_busy      (rewrite_busy),
    .rewrite_busy_bank (rewrite_busy_bank),
    .block_valid       (block_valid),
    .block_cell        (block_cell),
    .block_bank        (block_bank),
    .identity_change   (identity_change),
    .prepare           (prepare),
    .prepare_cell      (prepare_cell),
    .prepared          (prepared),
    .slot_valid        (),
    .slot_burst        (slot_burst),
    .read_start        (read_start),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_element     (issue_element),
    .issue_pass_first  (issue_pass_first),
    .issue_pass_last   (issue_pass_last),
    .issue_step_last   (issue_step_last),
    .stream_valid      (),
    .stream_i          (stream_i),
    .stream_q          (stream_q),
    .overrun           (overrun),
    .window_full       (window_full),
    .fresh_pulse       (fresh_pulse),
    .slot_end          (slot_end)
  );

  ramp_generator u_ramp_generator (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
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
    .mark_valid        (),
    .mark_pass_first   (),
    .mark_pass_last    (),
    .mark_step_last    (),
    .mark_slot_first   (),
    .mark_symbol_first (),
    .mark_jump         (),
    .ramp_phase        (),
    .element_i         (),
    .element_q         (),
    .acc_valid         (acc_valid),
    .acc_pass_first    (),
    .acc_pass_last     (acc_pass_last),
    .acc_step_last     (acc_step_last)
  );

  decision_unit #(
    .LANES (LANES)
  ) u_decision_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .cfg_valid       (cfg_valid),
    .cfg_cell        (cfg_cell),
    .cfg_set         (cfg_set),
    .cfg_apply       (),
    .status          (),
    .cell_enable     (),
    .cell_offset     (),
    .cell_generation (),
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
    .state_load      (),
    .load_nid        (),
    .state_advance   (),
    .run_cell        (),
    .ramp_clear      (ramp_clear),
    .ramp_start      (ramp_start),
    .ramp_da         (ramp_da),
    .ramp_dr         (ramp_dr),
    .ramp_sa         (ramp_sa),
    .ramp_sr         (ramp_sr),
    .ramp_nref       (ramp_nref),
    .ramp_ready      (ramp_ready),
    .lanes_active    (),
    .step_abort      (),
    .step_queued     (),
    .centre_tc       (),
    .centre_fc       (),
    .half_th         (),
    .half_fh         (),
    .half_th3        (),
    .half_fh3        (),
    .dmrs_offset     (),
    .acc_valid       (acc_valid),
    .acc_pass_last   (acc_pass_last),
    .acc_step_last   (acc_step_last),
    .lane_metric     (lane_metric),
    .lane_hypothesis (lane_hypothesis),
    .record_push     (record_push),
    .record_data     (),
    .record_count    (record_count),
    .gold_end        (gold_end)
  );

endmodule
