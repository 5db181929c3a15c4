// ============================================================================
// generation_pair.sv - decision unit with the capture writer it feeds
// ============================================================================

module generation_pair #(
  parameter int LANES = sync_refiner_pkg::LANES
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_mode,

  input  logic                                    cfg_valid,
  input  logic [1:0]                              cfg_cell,
  input  sync_refiner_pkg::cell_set_t             cfg_set,
  output logic                                    cfg_apply,
  output sync_refiner_pkg::cell_status_t [2:0]    status,

  output logic [2:0]                              cell_enable,
  output logic [2:0][1:0]                         cell_offset,

  output logic [2:0]                              identity_change,
  output logic                                    prepare,
  output logic [1:0]                              prepare_cell,
  input  logic                                    prepared,
  output logic                                    read_start,
  input  logic                                    issue_valid,
  input  logic [2:0]                              issue_slot,
  input  logic                                    issue_pass_last,
  input  logic                                    issue_step_last,
  input  logic                                    overrun,
  input  logic [2:0]                              window_full,
  input  logic [2:0]                              fresh_pulse,

  output logic [2:0]                              state_load,
  output logic [9:0]                              load_nid,
  output logic [2:0]                              state_advance,
  output logic [1:0]                              run_cell,

  output logic                                    ramp_clear,
  output logic                                    ramp_start,
  output logic [15:0]                             ramp_da,
  output logic [15:0]                             ramp_dr,
  output logic [15:0]                             ramp_sa,
  output logic [15:0]                             ramp_sr,
  output logic [11:0]                             ramp_nref,
  input  logic                                    ramp_ready,

  output logic                                    lanes_active,
  output logic                                    step_abort,
  output logic                                    step_queued,
  output logic [15:0]                             centre_tc,
  output logic [15:0]                             centre_fc,
  output logic [15:0]                             half_th,
  output logic [15:0]                             half_fh,
  output logic [15:0]                             half_th3,
  output logic [15:0]                             half_fh3,
  output logic [1:0]                              dmrs_offset,
  input  logic                                    acc_valid,
  input  logic                                    acc_pass_last,
  input  logic                                    acc_step_last,
  input  logic [LANES-1:0][24:0]                  lane_metric,
  input  logic [LANES-1:0][2:0]                   lane_hypothesis,

  output logic                                    record_push,
  output logic [63:0]                             record_data,
  input  logic [3:0]                              record_count,

  input  logic [31:0]                             fft_tdata,
  input  logic                                    fft_tvalid,
  input  logic                                    fft_tlast,
  input  logic [15:0]                             fft_tuser,
  output logic                                    fft_tready,
  output logic                                    elem_write,
  output logic [3:0]                              elem_bank,
  output logic [8:0]                              elem_address,
  output logic [31:0]                             elem_data,
  output logic                                    rewrite_enable,
  output logic                                    rewrite_write,
  output logic [3:0]                              rewrite_bank,
  output logic [8:0]                              rewrite_address,
  output logic [31:0]                             rewrite_data,
  input  logic [31:0]                             rewrite_read_data,
  output logic [3:0]                              write_bank,
  output logic                                    burst_switch,
  output logic                                    rewrite_busy,
  output logic [3:0]                              rewrite_busy_bank,
  output logic                                    block_valid,
  output logic [1:0]                              block_cell,
  output logic [3:0]                              block_bank
);

  // The generations are read only by the capture writer
  logic [2:0][1:0] cell_generation;

  decision_unit #(
    .LANES (LANES)
  ) u_decision_unit (.*);

  capture_writer u_capture_writer (.*);

endmodule
