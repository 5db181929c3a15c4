// ============================================================================
// reset_x_netlist_tb.sv - four-state reset of the netlist and its spares
// ============================================================================

`timescale 1ns / 1ps

module reset_x_netlist_tb;

  localparam real CLK_PERIOD_NS  = 8.695;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RESET_NS       = 250.0;
  localparam real RUN_NS         = 2000.0;
  localparam int  SHOWN_ERRORS   = 20;

  // ==========================================================================
  // Design in functional mode
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        ring_rst_n = 1'b1;
  wire         fft_tready;
  wire  [63:0] res_tdata;
  wire         res_tvalid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [7:0]  scan_out;

  sync_refiner dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .fft_tdata      (32'd0),
    .fft_tvalid     (1'b0),
    .fft_tlast      (1'b0),
    .fft_tuser      (16'd0),
    .fft_tready     (fft_tready),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tready     (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  initial begin
    #0.001;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #0.003;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  int unsigned errors     = 0;
  int unsigned clk_edges  = 0;
  int unsigned ring_edges = 0;

  function automatic void error (string text);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $error("%s", text);
  endfunction

  // ==========================================================================
  // Outputs, as the RTL testbench's four-state run checks them
  // ==========================================================================

  // scan_out is left unchecked, as in the RTL run. It follows the last
  // register of each chain, and most chains end in registers without reset.
  bit clk_seen_reset  = 0;
  bit ring_seen_reset = 0;

  always @(posedge clk) begin
    if (!rst_n)
      clk_seen_reset = 1;
    if (clk_seen_reset) begin
      clk_edges++;
      if ($isunknown(fft_tready)) error("fft_tready unknown");
      if ($isunknown(res_tvalid)) error("res_tvalid unknown");
      if (res_tvalid === 1'b1 && $isunknown(res_tdata)) error("res_tdata unknown while valid");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_seen_reset = 1;
    if (ring_seen_reset) begin
      ring_edges++;
      if ($isunknown(ring_out_valid)) error("ring_out_valid unknown");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) error("ring_out_data unknown while valid");
    end
  end

  // ==========================================================================
  // Spare flip-flops
  // ==========================================================================

  int unsigned spares_checked = 0;
  int unsigned spares_wrong   = 0;

  function automatic void check_spare_flop (string name, logic q);
    spares_checked++;
    if (q !== 1'b0) begin
      spares_wrong++;
      errors++;
      $error("spare flip-flop %s: Q is %b, expected 0", name, q);
    end
  endfunction

  `include "spare_flops.svh"

  // ==========================================================================
  // Reset, release and run
  // ==========================================================================

  // Both resets fall before the first clock edge and are held for the
  // specification's minimum of 250 ns
  initial begin
    #0.0005;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #(RUN_NS);

    check_spare_flops();
    $display("%0d clk edges and %0d ring_clk edges checked", clk_edges, ring_edges);
    $display("%0d spare flip-flops checked, %0d listed, %0d not 0", spares_checked, LISTED_SPARE_FLOPS,
             spares_wrong);
    if (spares_checked == 0)
      error("no spare flip-flop checked");
    if (spares_checked != LISTED_SPARE_FLOPS)
      error("spare flip-flops checked differ from the list");
    if (clk_edges == 0 || ring_edges == 0)
      error("a clock never reached its reset");
    $display("%0d errors", errors);
    if (errors == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
