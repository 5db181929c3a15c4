// ============================================================================
// correlator_lane.sv - one candidate's rotator, despreader and metric
// ============================================================================

module correlator_lane #(
  parameter int LANES = sync_refiner_pkg::LANES,
  parameter int LANE  = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  lanes_active,
  input  logic                  step_abort,
  input  logic                  step_queued,
  input  logic [15:0]           centre_tc,
  input  logic [15:0]           centre_fc,
  input  logic [15:0]           half_th,
  input  logic [15:0]           half_fh,
  input  logic [15:0]           half_th3,
  input  logic [15:0]           half_fh3,
  input  logic [1:0]            dmrs_offset,

  input  logic                  mark_valid,
  input  logic                  mark_pass_first,
  input  logic                  mark_pass_last,
  input  logic                  mark_step_last,
  input  logic                  mark_slot_first,
  input  logic                  mark_symbol_first,
  input  logic                  mark_jump,
  input  logic [15:0]           ramp_phase,
  input  logic [11:0]           element_i,
  input  logic [11:0]           element_q,

  input  logic                  acc_valid,
  input  logic                  acc_pass_first,
  input  logic                  acc_pass_last,
  input  logic                  acc_step_last,
  input  logic [7:0][1:0]       gold_bits,

  output logic [24:0]           lane_metric,
  output logic [2:0]            lane_hypothesis
);

  import sync_refiner_pkg::*;

  localparam int LANE_PASSES = (CANDIDATES + LANES - 1) / LANES;
  localparam int PASS_BITS   = $clog2(LANE_PASSES);
  localparam int IDLE_DELAY  = 14;

  // --------------------------------------------------------------------------
  // Pass tracking and clock gate
  // --------------------------------------------------------------------------

  logic [PASS_BITS-1:0] pass_index;
  logic [5:0]           candidate;
  logic                 pass_idle;
  logic [3:0]           idle_wait;
  logic                 idle_gate;
  logic                 gated_clk;

  // The count follows the marker port, one cycle ahead of the phase stage,
  // so the next pass's candidate is registered before its first element.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_index <= '0;
    end else if (step_abort) begin
      pass_index <= '0;
    end else if (mark_valid && mark_pass_last) begin
      if (mark_step_last) begin
        pass_index <= '0;
      end else begin
        pass_index <= pass_index + 1'b1;
      end
    end
  end

  assign candidate = 6'(pass_index) * 6'(LANES) + 6'(LANE);
  assign pass_idle = candidate >= 6'(CANDIDATES);

  // An idle pass keeps the clock until the previous pass has left the
  // metric pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_wait <= 4'(IDLE_DELAY);
      idle_gate <= 1'b0;
    end else begin
      if (!pass_idle) begin
        idle_wait <= 4'(IDLE_DELAY);
      end else if (idle_wait != 4'd0) begin
        idle_wait <= idle_wait - 1'b1;
      end
      idle_gate <= pass_idle && (idle_wait == 4'd0);
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lanes_active & ~idle_gate),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Candidate
  // --------------------------------------------------------------------------

  logic [1:0]  column_t;
  logic [1:0]  column_f;
  logic [15:0] step_t;
  logic [15:0] step_f;
  logic [15:0] cand_tau;
  logic [15:0] cand_f;
  logic [15:0] cand_jump;

  assign column_t = candidate[1:0];
  assign column_f = candidate[3:2];
  assign step_t   = (column_t == 2'd0 || column_t == 2'd3) ? half_th3 : half_th;
  assign step_f   = (column_f == 2'd0 || column_f == 2'd3) ? half_fh3 : half_fh;

  always_ff @(posedge gated_clk) begin
    if (column_t[1]) begin
      cand_tau <= centre_tc + step_t;
    end else begin
      cand_tau <= centre_tc - step_t;
    end
    if (column_f[1]) begin
      cand_f <= centre_fc + step_f;
    end else begin
      cand_f <= centre_fc - step_f;
    end
    cand_jump <= (cand_tau << 7) + (cand_tau << 4) + (cand_tau << 2);
  end

  // --------------------------------------------------------------------------
  // Phase
  // --------------------------------------------------------------------------

  logic        phase_valid;
  logic        phase_pass_first;
  logic        phase_slot_first;
  logic        phase_symbol_first;
  logic        phase_jump;
  logic [15:0] ramp_hold;
  logic [15:0] slope_left;
  logic [15:0] slope_right;
  logic [15:0] slope;
  logic [15:0] slot_left;
  logic [15:0] slot_right;
  logic        slot_carry;
  logic [15:0] slot_term;
  logic        slot_term_clk;
  logic [9:0]  phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid        <= 1'b0;
      phase_pass_first   <= 1'b0;
      phase_slot_first   <= 1'b0;
      phase_symbol_first <= 1'b0;
      phase_jump         <= 1'b0;
    end else begin
      phase_valid        <= mark_valid;
      phase_pass_first   <= mark_pass_first;
      phase_slot_first   <= mark_slot_first;
      phase_symbol_first <= mark_symbol_first;
      phase_jump         <= mark_jump;
    end
  end

  // k x tau by steps of four subcarriers
  always_comb begin
    slope_left  = slope;
    slope_right = cand_tau << 2;
    if (phase_symbol_first) begin
      slope_left  = dmrs_offset[0] ? cand_tau : 16'd0;
      slope_right = dmrs_offset[1] ? (cand_tau << 1) : 16'd0;
    end else if (phase_jump) begin
      slope_right = cand_jump;
    end
  end

  // (p - 7) x f, starting from -7 f
  always_comb begin
    slot_left  = slot_term;
    slot_right = cand_f;
    slot_carry = 1'b0;
    if (phase_pass_first) begin
      slot_left  = cand_f;
      slot_right = ~(cand_f << 3);
      slot_carry = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    ramp_hold <= ramp_phase;
    if (phase_valid) begin
      slope <= slope_left + slope_right;
    end
    phase <= 10'((ramp_hold + slot_term - slope) >> 6);
  end

  // Slot term, on the lane clock
  clock_gate u_slot_term_gate (
    .clk         (gated_clk),
    .enable      (phase_valid && phase_slot_first),
    .test_enable (scan_en),
    .gated_clk   (slot_term_clk)
  );

  always_ff @(posedge slot_term_clk) begin
    slot_term <= slot_left + slot_right + 16'(slot_carry);
  end

  // --------------------------------------------------------------------------
  // Sine and cosine
  // --------------------------------------------------------------------------

  logic [8:0]        table_rising;
  logic [8:0]        table_falling;
  logic              table_swap;
  logic [8:0]        sine_size;
  logic [8:0]        cosine_size;
  logic signed [9:0] sine;
  logic signed [9:0] cosine;

  // One table holds Q(r) and Q(255 - r) for r below 128, so the upper half
  // of the quarter reads the mirrored row with the pair swapped
  sincos_table u_table (
    .index   (phase[6:0] ^ {7{phase[7]}}),
    .rising  (table_rising),
    .falling (table_falling)
  );

  assign table_swap  = phase[8] ^ phase[7];
  assign sine_size   = table_swap ? table_falling : table_rising;
  assign cosine_size = table_swap ? table_rising : table_falling;

  always_ff @(posedge gated_clk) begin
    sine   <= phase[9] ? -$signed({1'b0, sine_size}) : $signed({1'b0, sine_size});
    cosine <= (phase[9] ^ phase[8]) ? -$signed({1'b0, cosine_size}) : $signed({1'b0, cosine_size});
  end

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------

  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic signed [21:0] product_ic;
  logic signed [21:0] product_qs;
  logic signed [21:0] product_qc;
  logic signed [21:0] product_is;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic signed [13:0] rotated_i;
  logic signed [13:0] rotated_q;
  logic signed [13:0] rotated_sum;
  logic signed [13:0] rotated_difference;

  always_ff @(posedge gated_clk) begin
    in_i <= $signed(element_i);
    in_q <= $signed(element_q);
  end

  always_ff @(posedge gated_clk) begin
    product_ic <= 22'(in_i * cosine);
    product_qs <= 22'(in_q * sine);
    product_qc <= 22'(in_q * cosine);
    product_is <= 22'(in_i * sine);
  end

  always_ff @(posedge gated_clk) begin
    sum_i <= 23'(product_ic) + 23'(product_qs);
    sum_q <= 23'(product_qc) - 23'(product_is);
  end

  // Every despread term is the sum or the difference of yI and yQ, or its
  // negation, so both are formed once here for all hypotheses.
  assign rotated_i = 14'(sum_i >>> 9);
  assign rotated_q = 14'(sum_q >>> 9);

  always_ff @(posedge gated_clk) begin
    rotated_sum        <= rotated_i + rotated_q;
    rotated_difference <= rotated_i - rotated_q;
  end

  // --------------------------------------------------------------------------
  // Despreading and accumulation
  // --------------------------------------------------------------------------

  logic            sum_valid;
  logic            sum_pass_first;
  logic            sum_pass_last;
  logic            sum_step_last;
  logic            upper_first;
  logic            snapshot;
  logic [7:0][1:0] gold_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid      <= 1'b0;
      sum_pass_first <= 1'b0;
      sum_pass_last  <= 1'b0;
      sum_step_last  <= 1'b0;
      upper_first    <= 1'b0;
      snapshot       <= 1'b0;
    end else begin
      sum_valid      <= acc_valid;
      sum_pass_first <= acc_pass_first;
      sum_pass_last  <= acc_pass_last;
      sum_step_last  <= acc_step_last;
      upper_first    <= sum_pass_first;
      snapshot       <= sum_valid && sum_pass_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    gold_hold <= gold_bits;
  end

  // Each accumulator is 14 lower bits and 11 upper bits. The upper part
  // takes the lower part's carry and the term's sign one cycle later, so
  // that no stage holds a 25-bit carry chain. With the chips s0 and s1
  // (a set Gold bit means -1), zI is yI + yQ or yI - yQ as s0 s1 is +1 or
  // -1, negated when s0 is -1, and zQ is the other one, negated when s1
  // is +1. A negation is an inversion plus a carry in.
  logic [13:0] lower_i      [HYPOTHESES];
  logic [13:0] lower_q      [HYPOTHESES];
  logic [10:0] upper_i      [HYPOTHESES];
  logic [10:0] upper_q      [HYPOTHESES];
  logic [10:0] upper_next_i [HYPOTHESES];
  logic [10:0] upper_next_q [HYPOTHESES];

  for (genvar h = 0; h < HYPOTHESES; h++) begin : gen_accum
    logic        swapped;
    logic        negate_i;
    logic        negate_q;
    logic [13:0] term_i;
    logic [13:0] term_q;
    logic [13:0] base_i;
    logic [13:0] base_q;
    logic [14:0] total_i;
    logic [14:0] total_q;
    logic [1:0]  delta_i;
    logic [1:0]  delta_q;

    assign swapped  = gold_hold[h][0] ^ gold_hold[h][1];
    assign negate_i = gold_hold[h][0];
    assign negate_q = !gold_hold[h][1];
    assign term_i   = (swapped ? rotated_difference : rotated_sum) ^ {14{negate_i}};
    assign term_q   = (swapped ? rotated_sum : rotated_difference) ^ {14{negate_q}};
    assign base_i   = sum_pass_first ? 14'd0 : lower_i[h];
    assign base_q   = sum_pass_first ? 14'd0 : lower_q[h];
    assign total_i  = 15'(base_i) + 15'(term_i) + 15'(negate_i);
    assign total_q  = 15'(base_q) + 15'(term_q) + 15'(negate_q);

    assign upper_next_i[h] = (upper_first ? 11'd0 : upper_i[h]) + {{9{delta_i[1]}}, delta_i};
    assign upper_next_q[h] = (upper_first ? 11'd0 : upper_q[h]) + {{9{delta_q[1]}}, delta_q};

    // Elements run back to back through a step and every pass starts from
    // zero, so the sums need no enable.
    always_ff @(posedge gated_clk) begin
      lower_i[h] <= total_i[13:0];
      lower_q[h] <= total_q[13:0];
      delta_i    <= 2'(total_i[14]) - 2'(term_i[13]);
      delta_q    <= 2'(total_q[14]) - 2'(term_q[13]);
      upper_i[h] <= upper_next_i[h];
      upper_q[h] <= upper_next_q[h];
    end
  end

  // --------------------------------------------------------------------------
  // Magnitudes and lane maximum
  // --------------------------------------------------------------------------

  logic [24:0] pass_total_i [HYPOTHESES];
  logic [24:0] pass_total_q [HYPOTHESES];

  // The pass totals load once a pass, on a clock of their own
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (lanes_active & ~idle_gate & snapshot),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // The next pass overwrites the lower bits in this cycle, while the upper
  // bits take the last carry only now, so the sum is completed from the
  // upper bits' next value.
  for (genvar h = 0; h < HYPOTHESES; h++) begin : gen_total
    always_ff @(posedge snapshot_clk) begin
      pass_total_i[h] <= {upper_next_i[h], lower_i[h]};
      pass_total_q[h] <= {upper_next_q[h], lower_q[h]};
    end
  end

  // Sweep timing
  logic [1:0] pick;
  logic [1:0] pick_metric;
  logic [1:0] pick_rank;
  logic [5:0] sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick  <= 2'd0;
      sweep <= 6'd0;
    end else begin
      pick  <= snapshot ? 2'd0 : pick + 2'd1;
      sweep <= {sweep[4:0], snapshot};
    end
  end

  // Two metric units take the even and the odd hypothesis of a pair, one
  // pair a cycle, so the eight metrics take four cycles. A negative total
  // is inverted with a round bit, and the comparison and the metric sum
  // add the one that completes its negation.
  logic [24:0] greater       [2];
  logic [24:0] lesser        [2];
  logic [1:0]  greater_round;
  logic [1:0]  lesser_round;
  logic [24:0] metric        [2];

  for (genvar u = 0; u < 2; u++) begin : gen_metric
    logic [24:0] picked_i;
    logic [24:0] picked_q;
    logic        picked_round_i;
    logic        picked_round_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        larger_i;

    assign picked_round_i = pass_total_i[{pick, 1'(u)}][24];
    assign picked_round_q = pass_total_q[{pick, 1'(u)}][24];
    assign picked_i       = pass_total_i[{pick, 1'(u)}] ^ {25{picked_round_i}};
    assign picked_q       = pass_total_q[{pick, 1'(u)}] ^ {25{picked_round_q}};

    // |I| - |Q| + 2^25, whose top bit is set when |I| >= |Q|
    assign difference = {1'b0, picked_i} + {1'b0, ~picked_q} + 26'(picked_round_i) + 26'(!picked_round_q);
    assign larger_i   = difference[25];

    always_ff @(posedge gated_clk) begin
      greater[u]       <= larger_i ? picked_i : picked_q;
      greater_round[u] <= larger_i ? picked_round_i : picked_round_q;
      lesser[u]        <= larger_i ? picked_q : picked_i;
      lesser_round[u]  <= larger_i ? picked_round_q : picked_round_i;
    end

    // max + min / 2. Rounded down, (x + r) / 2 is x / 2 plus r AND x[0].
    always_ff @(posedge gated_clk) begin
      metric[u] <= greater[u]
                 + 25'(lesser[u][24:1])
                 + 25'(greater_round[u])
                 + 25'(lesser[u][0] & lesser_round[u]);
    end
  end

  always_ff @(posedge gated_clk) begin
    pick_metric <= pick;
    pick_rank   <= pick_metric;
  end

  // Running maximum over the pairs. Earlier pairs and the even hypothesis
  // win a tie, so the lowest hypothesis keeps the maximum.
  logic rank_first;
  logic rank_live;
  logic odd_wins;
  logic even_beats;
  logic odd_beats;
  logic lane_metric_clk;

  assign rank_first = sweep[2];
  assign rank_live  = |sweep[5:3];
  assign odd_wins   = metric[1] > metric[0];
  assign even_beats = metric[0] > lane_metric;
  assign odd_beats  = metric[1] > lane_metric;

  clock_gate u_lane_metric_gate (
    .clk         (gated_clk),
    .enable      (rank_first || (rank_live && (even_beats || odd_beats))),
    .test_enable (scan_en),
    .gated_clk   (lane_metric_clk)
  );

  always_ff @(posedge lane_metric_clk) begin
    lane_metric     <= odd_wins ? metric[1] : metric[0];
    lane_hypothesis <= {pick_rank, odd_wins};
  end

  // --------------------------------------------------------------------------
  // Turnaround check
  // --------------------------------------------------------------------------

  // From the step's last accumulate to the next step's first rotated
  // element, while the next step stands ready. Written with fixed delays,
  // so that it needs no counter in the logic.
  logic step_end;

  /* verilator lint_off TICKCOUNT */

  assign step_end = sum_valid && sum_pass_last && sum_step_last && step_queued;

  always_ff @(posedge clk) begin
    if (rst_n && $past(step_end, 25) && step_queued) begin
      assert (sum_valid || $past(sum_valid, 1) || $past(sum_valid, 2) || $past(sum_valid, 3) || $past(sum_valid, 4)
              || $past(sum_valid, 5) || $past(sum_valid, 6) || $past(sum_valid, 7) || $past(sum_valid, 8) || $past(sum_valid, 9)
              || $past(sum_valid, 10) || $past(sum_valid, 11) || $past(sum_valid, 12) || $past(sum_valid, 13) || $past(sum_valid, 14)
              || $past(sum_valid, 15) || $past(sum_valid, 16) || $past(sum_valid, 17) || $past(sum_valid, 18) || $past(sum_valid, 19)
              || $past(sum_valid, 20) || $past(sum_valid, 21) || $past(sum_valid, 22) || $past(sum_valid, 23) || $past(sum_valid, 24))
        else $error("step turnaround above 24 cycles");
    end
  end

  /* verilator lint_on TICKCOUNT */

endmodule
