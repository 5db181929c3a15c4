// ============================================================================
// scan_shift_tb.sv - shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS     = 40.0;
  localparam int  GAP_BITS      = 15;
  localparam int  WORD_BITS     = 64;
  localparam int  PATTERN_BITS  = 1 + GAP_BITS + WORD_BITS;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               fft_tready;
  wire  [63:0]       res_tdata;
  wire               res_tvalid;
  wire  [7:0]        ring_out_data;
  wire               ring_out_valid;

  sync_refiner dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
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

  // Both clocks share one phase in shift mode
  always #(PERIOD_NS / 2.0) begin
    clk      = ~clk;
    ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // A walking one, a gap of zeros, then a word of its own for each chain, so
  // that crossed chains show
  function automatic logic [PATTERN_BITS-1:0] pattern_of (int chain);
    logic [63:0] word;
    word = 64'h9e37_79b9_7f4a_7c15 ^ (64'(chain + 1) * 64'hbf58_476d_1ce4_e5b9);
    for (int step = 0; step < 3; step++) begin
      word ^= word << 13;
      word ^= word >> 7;
      word ^= word << 17;
    end
    return {word, {GAP_BITS{1'b0}}, 1'b1};
  endfunction

  function automatic int longest_chain ();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int unsigned errors = 0;
  int unsigned checked = 0;

  initial begin
    int longest;
    logic [PATTERN_BITS-1:0] pattern [CHAINS];
    int first_one [CHAINS];

    longest = longest_chain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = pattern_of(chain);
      first_one[chain] = -1;
      $display("chain %0d: length %0d, word %h", chain, CHAIN_LENGTH[chain],
               pattern[chain][PATTERN_BITS-1 -: WORD_BITS]);
    end

    // Flush with zeros
    @(negedge clk);
    repeat (longest) @(negedge clk);

    // Pattern in, each output compared before every rising edge
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - CHAIN_LENGTH[chain];
        expected = (position >= 0 && position < PATTERN_BITS) ? pattern[chain][position] : 1'b0;
        if (scan_out[chain] === 1'b1 && first_one[chain] < 0)
          first_one[chain] = cycle;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20)
            $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
        checked++;
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clk);
    end

    // Result
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: first one out after %0d cycles, length %0d", chain, first_one[chain],
               CHAIN_LENGTH[chain]);
    $display("%0d bits compared, %0d wrong", checked, errors);
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 10000.0);
    $error("watchdog: the shift did not end");
    $finish;
  end

endmodule
