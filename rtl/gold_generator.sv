// ============================================================================
// gold_generator.sv - PBCH DMRS Gold sequence of one hypothesis
// ============================================================================

module gold_generator #(
  parameter int HYPOTHESIS = 0
) (
  input  logic       clk,

  input  logic [2:0] state_load,
  input  logic [9:0] load_nid,
  input  logic [2:0] state_advance,

  input  logic       issue_valid,
  input  logic [7:0] issue_element,
  input  logic [1:0] run_cell,
  input  logic [1:0] x1_bits,

  output logic [1:0] gold_bits
);

  localparam int          DELAY = 5;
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
  // cannot run a step.
  for (genvar c = 0; c < 3; c++) begin : gen_cell
    always_ff @(posedge clk) begin
      if (state_load[c]) begin
        start_state[c] <= c_init;
      end else if (state_advance[c]) begin
        start_state[c] <= advance_two(start_state[c]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Element bits
  // --------------------------------------------------------------------------

  logic [30:0] run_start;
  logic [30:0] run_state;
  logic [30:0] run_now;
  logic [1:0]  x2_bits;
  logic [1:0]  bits_delay [DELAY+1];

  always_comb begin
    unique case (run_cell)
      2'd0    : run_start = start_state[0];
      2'd1    : run_start = start_state[1];
      default : run_start = start_state[2];
    endcase
  end

  assign run_now = (issue_element == 8'd0) ? run_start : run_state;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      run_state <= advance_two(run_now);
    end
    x2_bits       <= run_now[1:0];
    bits_delay[0] <= x2_bits ^ x1_bits;
    for (int d = 1; d <= DELAY; d++) begin
      bits_delay[d] <= bits_delay[d-1];
    end
  end

  assign gold_bits = bits_delay[DELAY];

endmodule
