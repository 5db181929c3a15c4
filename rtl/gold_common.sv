// ============================================================================
// gold_common.sv - x1 sequence shared by every hypothesis
// ============================================================================

module gold_common (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue_valid,
  input  logic [7:0] issue_element,
  output logic       run_valid,
  output logic       run_first,
  output logic [1:0] x1_bits
);

  // x1(1600) to x1(1630), bit 0 first
  localparam logic [30:0] X1_START = 31'h5e485840;

  // The sequences run this many cycles behind the reads, so that their bits
  // reach the lanes with the elements and need no delay line of their own
  localparam int DELAY = 5;

  logic [DELAY-1:0] valid_delay;
  logic [DELAY-1:0] first_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DELAY-2:0], issue_valid};
      first_delay <= {first_delay[DELAY-2:0], issue_element == 8'd0};
    end
  end

  assign run_valid = valid_delay[DELAY-1];
  assign run_first = first_delay[DELAY-1];

  logic [30:0] x1_state;
  logic [30:0] x1_now;

  assign x1_now = run_first ? X1_START : x1_state;

  // Two steps of x1(n + 31) = x1(n + 3) + x1(n)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_state <= X1_START;
      x1_bits  <= 2'b00;
    end else if (run_valid) begin
      x1_state <= {x1_now[4] ^ x1_now[1], x1_now[3] ^ x1_now[0], x1_now[30:2]};
      x1_bits  <= x1_now[1:0];
    end
  end

endmodule
