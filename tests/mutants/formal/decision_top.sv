// ============================================================================
// decision_top.sv - reset and mode constraints of the decision miter
// ============================================================================

module decision_top;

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

  // The port reset lasts at least 29 clk periods and the synchronizer adds
  // two edges, so the unit's reset spans at least 30 clk edges. Four are
  // enough to fill the unreset pipelines, and a longer reset from the free
  // start state is the same case. It is released after an edge.
  localparam [2:0] RESET_EDGES = 3'd4;

  wire rst_n = (edges > RESET_EDGES) || (edges == RESET_EDGES && !clk);

  // The configuration handshake's cfg_valid register shares the unit's
  // reset, so it is 0 while the reset is asserted
  wire cfg_valid_free = $anyseq;
  wire cfg_valid      = rst_n && cfg_valid_free;

  // Functional mode
  wire trigger;

  miter u_miter (
    .in_clk       (clk),
    .in_rst_n     (rst_n),
    .in_scan_mode (1'b0),
    .in_cfg_valid (cfg_valid),
    .trigger      (trigger)
  );

  // Outputs agree once the reset is released. Every reader shares the
  // reset, and an unreset pipeline register holds its power-up value until
  // it has been loaded.
  always @* begin
    if (rst_n) begin
      assert (!trigger);
    end
  end

endmodule
