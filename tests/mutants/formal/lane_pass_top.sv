// ============================================================================
// lane_pass_top.sv - lane 0 pass count bound on the whole block
// ============================================================================

module lane_pass_top;

  // Clock and edge count
  (* gclk *) reg formal_clock;

  reg       clk   = 1'b0;
  reg [2:0] edges = 3'd0;

  always @(posedge formal_clock) begin
    clk <= !clk;
    if (!clk && edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  // Port reset as in the unit miters. The ring clock and the ring reset are
  // free, so every ring transfer and every ring reset alone is covered.
  localparam [2:0] RESET_EDGES = 3'd4;

  wire rst_n = (edges > RESET_EDGES) || (edges == RESET_EDGES && !clk);

  // Functional mode
  wire [2:0] pass_index;

  sync_refiner u_block (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .probe_pass    (pass_index)
  );

  // Lane 0 takes candidates 0, 3, ... 15 in passes 0 to 5, so its pass is
  // never idle
  always @* begin
    if (rst_n) begin
      assert (pass_index <= 3'd5);
    end
  end

endmodule
