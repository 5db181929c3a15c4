// ============================================================================
// gold_generator.sv - PBCH DMRS Gold sequence of one hypothesis
// ============================================================================

module gold_generator #(
  parameter int HYPOTHESIS = 0
) (
  input  logic       clk,
  input  logic       scan_en,

  input  logic [2:0] state_load,
  input  logic [9:0] load_nid,
  input  logic [2:0] state_advance,

  input  logic       run_valid,
  input  logic       run_first,
  input  logic [1:0] run_cell,
  input  logic [1:0] x1_bits,

  output logic [1:0] gold_bits
);

  localparam logic [11:0] SCALE = 12'(HYPOTHESIS + 1);

  function automatic logic [30:0] advance_two(input logic [30:0] x2);
    logic first;
    logic second;
    first  = x2[3] ^ x2[2] ^ x2[1] ^ x2[0];
    second = x2[4] ^ x2[3] ^ x2[2] ^ x2[1];
    return {second, first, x2[30:2]};
  endfunction

  // --------------------------------------------------------------------------
  // Start states
  // --------------------------------------------------------------------------

  logic [11:0] identity_term;
  logic [30:0] c_init;
  logic [30:0] start_state [3];

  assign identity_term = SCALE * (12'(load_nid[9:2]) + 12'd1);
  assign c_init        = {8'd0, identity_term, 11'd0}
                       | {19'd0, SCALE[5:0], 6'd0}
                       | {29'd0, load_nid[1:0]};

  // x2 is advanced by 1600 in place, two steps a cycle, while the cell
  // cannot run a step. Each state holds on its own gated clock.
  for (genvar c = 0; c < 3; c++) begin : gen_cell
    logic        state_clk;
    logic [30:0] state;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (state_load[c] | state_advance[c]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      state <= state_load[c] ? c_init : advance_two(state);
    end

    assign start_state[c] = state;
  end

  // --------------------------------------------------------------------------
  // Element bits
  // --------------------------------------------------------------------------

  logic [30:0] run_start;
  logic [30:0] run_state;
  logic [30:0] run_now;
  logic        run_clk;
  logic [1:0]  x2_bits;

  always_comb begin
    unique case (run_cell)
      2'd0    : run_start = start_state[0];
      2'd1    : run_start = start_state[1];
      default : run_start = start_state[2];
    endcase
  end

  assign run_now = run_first ? run_start : run_state;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_valid),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_state <= advance_two(run_now);
  end

  always_ff @(posedge clk) begin
    x2_bits   <= run_now[1:0];
    gold_bits <= x2_bits ^ x1_bits;
  end

endmodule
