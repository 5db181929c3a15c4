// ============================================================================
// capture_bank_pair.sv - bank array with the capture writer it feeds
// ============================================================================

module capture_bank_pair #(
  parameter int LANES = sync_refiner_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [31:0]      fft_tdata,
  input  logic             fft_tvalid,
  input  logic             fft_tlast,
  input  logic [15:0]      fft_tuser,
  output logic             fft_tready,
  input  logic [2:0]       cell_enable,
  input  logic [2:0][1:0]  cell_offset,
  input  logic [2:0][1:0]  cell_generation,

  output logic             elem_write,
  output logic [3:0]       elem_bank,
  output logic [8:0]       elem_address,
  output logic [31:0]      elem_data,
  output logic             rewrite_enable,
  output logic             rewrite_write,
  output logic [3:0]       rewrite_bank,
  output logic [8:0]       rewrite_address,
  output logic [31:0]      rewrite_data,
  output logic [3:0]       write_bank,
  output logic             burst_switch,
  output logic             rewrite_busy,
  output logic [3:0]       rewrite_busy_bank,
  output logic             block_valid,
  output logic [1:0]       block_cell,
  output logic [3:0]       block_bank,

  input  logic [2:0]       identity_change,
  input  logic             prepare,
  input  logic [1:0]       prepare_cell,
  output logic             prepared,
  output logic [7:0]       slot_valid,
  output logic [7:0][11:0] slot_burst,
  input  logic             read_start,
  output logic             issue_valid,
  output logic [2:0]       issue_slot,
  output logic [7:0]       issue_element,
  output logic             issue_pass_first,
  output logic             issue_pass_last,
  output logic             issue_step_last,
  output logic             stream_valid,
  output logic [11:0]      stream_i,
  output logic [11:0]      stream_q,
  output logic             overrun,
  output logic [2:0]       window_full,
  output logic [2:0]       fresh_pulse
);

  // The rewrite read data is read only by the capture writer
  logic [31:0] rewrite_read_data;

  capture_writer u_capture_writer (.*);

  bank_array #(
    .LANES (LANES)
  ) u_bank_array (.*);

endmodule
