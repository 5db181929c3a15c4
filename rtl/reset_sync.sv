// ============================================================================
// reset_sync.sv - reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_second;

  // Asserted asynchronously, released after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // The tester drives the reset straight from the port in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : stage_second;

endmodule
