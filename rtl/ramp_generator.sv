// ============================================================================
// ramp_generator.sv - predicted phase ramp and lane marker timing
// ============================================================================

module ramp_generator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ramp_clear,
  input  logic             ramp_start,
  input  logic [7:0][11:0] slot_burst,
  input  logic [15:0]      set_da,
  input  logic [15:0]      set_dr,
  input  logic [15:0]      set_sa,
  input  logic [15:0]      set_sr,
  input  logic [11:0]      set_nref,
  output logic             ramp_ready,
  input  logic             read_start,

  input  logic             issue_valid,
  input  logic [2:0]       issue_slot,
  input  logic [7:0]       issue_element,
  input  logic             issue_pass_first,
  input  logic             issue_pass_last,
  input  logic             issue_step_last,
  input  logic [11:0]      stream_i,
  input  logic [11:0]      stream_q,

  output logic             mark_valid,
  output logic             mark_pass_first,
  output logic             mark_pass_last,
  output logic             mark_step_last,
  output logic             mark_slot_first,
  output logic             mark_symbol_first,
  output logic             mark_jump,
  output logic [15:0]      ramp_phase,
  output logic [11:0]      element_i,
  output logic [11:0]      element_q,
  output logic             acc_valid,
  output logic             acc_pass_first,
  output logic             acc_pass_last,
  output logic             acc_step_last
);

  // --------------------------------------------------------------------------
  // Slot ramps A(p) and B(p)
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PRODUCT_TRIANGLE,
    PRODUCT_FIRST,
    PRODUCT_SYMBOL,
    PRODUCT_BURST
  } product_t;

  logic        engine_busy;
  logic [2:0]  engine_slot;
  logic [2:0]  engine_step;
  logic [16:0] diff;
  logic [15:0] triangle;
  logic [15:0] first_term;
  logic [11:0] burst_diff;
  logic        load_valid;
  product_t    load_kind;
  logic [2:0]  load_slot;
  logic [16:0] multiplicand;
  logic [16:0] multiplier;
  logic        product_valid;
  product_t    product_kind;
  logic [2:0]  product_slot;
  logic [16:0] product;
  logic [7:0]  slot_done;
  logic [15:0] ramp_a [8];
  logic [15:0] ramp_b [8];

  assign burst_diff = slot_burst[engine_slot] - set_nref;
  assign ramp_ready = slot_done[0];

  // One slot every five cycles: D, then D (D - 1), DA D, SR D and DR T.
  // The table is rewritten in place behind the running step's last pass,
  // so a slot waits while that pass has still to read it. The next step
  // reads slot p no earlier than 144 p cycles after slot 0 is ready.
  logic engine_hold;
  logic table_live;

  assign engine_hold = issue_valid && !table_live && (issue_slot <= engine_slot);
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_live <= 1'b0;
    end else if (ramp_clear) begin
      table_live <= 1'b0;
    end else if (read_start) begin
      table_live <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy   <= 1'b0;
      engine_slot   <= 3'd0;
      engine_step   <= 3'd0;
      load_valid    <= 1'b0;
      product_valid <= 1'b0;
      slot_done     <= 8'd0;
    end else if (ramp_clear) begin
      engine_busy   <= 1'b0;
      load_valid    <= 1'b0;
      product_valid <= 1'b0;
      slot_done     <= 8'd0;
    end else begin
      load_valid    <= engine_busy && (engine_step != 3'd0);
      product_valid <= load_valid;
      if (ramp_start) begin
        engine_busy <= 1'b1;
        engine_slot <= 3'd0;
        engine_step <= 3'd0;
        slot_done   <= 8'd0;
      end else if (engine_busy && !(engine_step == 3'd0 && engine_hold)) begin
        if (engine_step != 3'd4) begin
          engine_step <= engine_step + 1'b1;
        end else begin
          engine_step <= 3'd0;
          engine_slot <= engine_slot + 1'b1;
          if (engine_slot == 3'd7) begin
            engine_busy <= 1'b0;
          end
        end
      end
      if (product_valid && product_kind == PRODUCT_BURST) begin
        slot_done[product_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_step == 3'd0) begin
      diff <= {{5{burst_diff[11]}}, burst_diff};
    end
    load_slot <= engine_slot;
    unique case (engine_step)
      3'd1 : begin
        load_kind    <= PRODUCT_TRIANGLE;
        multiplicand <= diff;
        multiplier   <= diff - 17'd1;
      end
      3'd2 : begin
        load_kind    <= PRODUCT_FIRST;
        multiplicand <= {1'b0, set_da};
        multiplier   <= diff;
      end
      3'd3 : begin
        load_kind    <= PRODUCT_SYMBOL;
        multiplicand <= {1'b0, set_sr};
        multiplier   <= diff;
      end
      default : begin
        load_kind    <= PRODUCT_BURST;
        multiplicand <= {1'b0, set_dr};
        multiplier   <= {1'b0, triangle};
      end
    endcase
  end

  // Every product is taken modulo 2^16, apart from D (D - 1), which keeps
  // 17 bits so that halving it leaves 16 exact bits.
  always_ff @(posedge clk) begin
    product_kind <= load_kind;
    product_slot <= load_slot;
    product      <= 17'(multiplicand * multiplier);
  end

  // Each result register loads on its own gated clock
  logic [15:0] symbol_ramp;
  logic [15:0] burst_ramp;
  logic        triangle_clk;
  logic        first_clk;

  assign symbol_ramp = set_sa + product[15:0];
  assign burst_ramp  = first_term + product[15:0];

  clock_gate u_triangle_gate (
    .clk         (clk),
    .enable      (product_valid && product_kind == PRODUCT_TRIANGLE),
    .test_enable (scan_en),
    .gated_clk   (triangle_clk)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (product_valid && product_kind == PRODUCT_FIRST),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge triangle_clk) begin
    triangle <= product[16:1];
  end

  always_ff @(posedge first_clk) begin
    first_term <= product[15:0];
  end

  for (genvar p = 0; p < 8; p++) begin : gen_slot
    logic        symbol_clk;
    logic        burst_clk;
    logic [15:0] slot_a;
    logic [15:0] slot_b;

    clock_gate u_symbol_gate (
      .clk         (clk),
      .enable      (product_valid && product_kind == PRODUCT_SYMBOL && product_slot == 3'(p)),
      .test_enable (scan_en),
      .gated_clk   (symbol_clk)
    );

    clock_gate u_burst_gate (
      .clk         (clk),
      .enable      (product_valid && product_kind == PRODUCT_BURST && product_slot == 3'(p)),
      .test_enable (scan_en),
      .gated_clk   (burst_clk)
    );

    always_ff @(posedge symbol_clk) begin
      slot_b <= symbol_ramp;
    end

    always_ff @(posedge burst_clk) begin
      slot_a <= burst_ramp;
    end

    assign ramp_a[p] = slot_a;
    assign ramp_b[p] = slot_b;
  end

  // --------------------------------------------------------------------------
  // Element phase R(p, s) and markers
  // --------------------------------------------------------------------------

  localparam int ACC_DELAY = 6;

  logic [1:0]  issue_symbol;
  logic [15:0] phase_base;
  logic [15:0] phase_offset;
  logic [3:0]  acc_delay [ACC_DELAY];
  logic [11:0] delay_i;
  logic [11:0] delay_q;

  always_comb begin
    if (issue_element >= 8'd84) begin
      issue_symbol = 2'd2;
    end else if (issue_element >= 8'd60) begin
      issue_symbol = 2'd1;
    end else begin
      issue_symbol = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid        <= 1'b0;
      mark_pass_first   <= 1'b0;
      mark_pass_last    <= 1'b0;
      mark_step_last    <= 1'b0;
      mark_slot_first   <= 1'b0;
      mark_symbol_first <= 1'b0;
      mark_jump         <= 1'b0;
      for (int d = 0; d < ACC_DELAY; d++) begin
        acc_delay[d] <= 4'd0;
      end
    end else begin
      mark_valid        <= issue_valid;
      mark_pass_first   <= issue_valid && issue_pass_first;
      mark_pass_last    <= issue_valid && issue_pass_last;
      mark_step_last    <= issue_valid && issue_step_last;
      mark_slot_first   <= issue_valid && (issue_element == 8'd0);
      mark_symbol_first <= issue_valid && (issue_element == 8'd0
                                        || issue_element == 8'd60
                                        || issue_element == 8'd84);
      mark_jump         <= issue_valid && (issue_element == 8'd72);
      acc_delay[0]      <= {mark_valid, mark_pass_first, mark_pass_last, mark_step_last};
      for (int d = 1; d < ACC_DELAY; d++) begin
        acc_delay[d] <= acc_delay[d-1];
      end
    end
  end

  assign acc_valid      = acc_delay[ACC_DELAY-1][3];
  assign acc_pass_first = acc_delay[ACC_DELAY-1][2];
  assign acc_pass_last  = acc_delay[ACC_DELAY-1][1];
  assign acc_step_last  = acc_delay[ACC_DELAY-1][0];

  always_ff @(posedge clk) begin
    phase_base <= ramp_a[issue_slot];
    unique case (issue_symbol)
      2'd1    : phase_offset <= ramp_b[issue_slot];
      2'd2    : phase_offset <= ramp_b[issue_slot] << 1;
      default : phase_offset <= 16'd0;
    endcase
    ramp_phase <= phase_base + phase_offset;
  end

  // Elements wait one cycle for the lanes' phase stages
  always_ff @(posedge clk) begin
    delay_i <= stream_i;
    delay_q <= stream_q;
  end

  assign element_i = delay_i;
  assign element_q = delay_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && issue_valid && table_live) begin
      assert (slot_done[issue_slot])
        else $error("slot ramp read before it was computed");
    end
  end

endmodule
