// ============================================================================
// sync_2ff.sv - two-flop level synchronizer
// ============================================================================

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first  <= '0;
      stage_second <= '0;
    end else begin
      stage_first  <= async_in;
      stage_second <= stage_first;
    end
  end

  assign sync_out = stage_second;

endmodule
