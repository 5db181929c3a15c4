// ============================================================================
// gold_common.sv - x1 sequence shared by every hypothesis
// ============================================================================

module gold_common (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue_valid,
  input  logic [7:0] issue_element,
  output logic [1:0] x1_bits
);

  // x1(1600) to x1(1630), bit 0 first
  localparam logic [30:0] X1_START = 31'h5e485840;

  logic [30:0] x1_state;
  logic [30:0] x1_now;

  assign x1_now = (issue_element == 8'd0) ? X1_START : x1_state;

  // Two steps of x1(n + 31) = x1(n + 3) + x1(n)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_state <= X1_START;
      x1_bits  <= 2'b00;
    end else if (issue_valid) begin
      x1_state <= {x1_now[4] ^ x1_now[1], x1_now[3] ^ x1_now[0], x1_now[30:2]};
      x1_bits  <= x1_now[1:0];
    end
  end

endmodule
