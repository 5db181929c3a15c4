// ============================================================================
// overrun_top.sv - step record and finish properties
// ============================================================================

module overrun_top (
  input clk
);

  // The unit's reset spans at least 30 clk edges, and four fill every
  // pipeline that has no reset
  localparam [2:0] RESET_CYCLES = 3'd4;

  reg [2:0] cycles = 3'd0;

  always @(posedge clk) begin
    if (cycles != RESET_CYCLES) begin
      cycles <= cycles + 3'd1;
    end
  end

  wire rst_n = cycles == RESET_CYCLES;

  // Model with every other input free
  wire take;
  wire take_last;
  wire best_load;
  wire best_last;
  wire judge_valid;
  wire abandon;
  wire start_step;
  wire run_live;
  wire run_finishing;
  wire overrun;
  wire reading;
  wire issue_valid;
  wire issue_step_last;
  wire record_push;

  overrun_model u_model (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .record_push           (record_push),
    .probe_take            (take),
    .probe_take_last       (take_last),
    .probe_best_load       (best_load),
    .probe_best_last       (best_last),
    .probe_judge_valid     (judge_valid),
    .probe_abandon         (abandon),
    .probe_start_step      (start_step),
    .probe_run_live        (run_live),
    .probe_run_finishing   (run_finishing),
    .probe_overrun         (overrun),
    .probe_reading         (reading),
    .probe_issue_valid     (issue_valid),
    .probe_issue_step_last (issue_step_last)
  );

  // --------------------------------------------------------------------------
  // Records owed
  // --------------------------------------------------------------------------

  // A step owes its record from start_step until judge_valid or abandon.
  // Two bits, so that a second start or a second record shows.
  wire       record_event = judge_valid || abandon;
  reg  [1:0] owed;
  reg        record_event_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      owed              <= 2'd0;
      record_event_last <= 1'b0;
    end else begin
      owed              <= owed + {1'b0, start_step} - {1'b0, record_event};
      record_event_last <= record_event;
    end
  end

  // --------------------------------------------------------------------------
  // Cycles after the last take
  // --------------------------------------------------------------------------

  // Last take, pass_valid, best_last, judge_valid, then run_finishing low
  localparam [2:0] FINISH_BOUND = 3'd4;

  // The markers take 16 cycles from the step's last issue to its last take
  localparam [4:0] FINISH_CYCLES = 5'd19;

  reg [2:0] take_age;
  reg [4:0] finishing_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      take_age         <= 3'd0;
      finishing_cycles <= 5'd0;
    end else begin
      if (take && take_last) begin
        take_age <= 3'd1;
      end else if (take_age != 3'd0 && take_age != FINISH_BOUND) begin
        take_age <= take_age + 3'd1;
      end else begin
        take_age <= 3'd0;
      end
      if (!run_finishing) begin
        finishing_cycles <= 5'd0;
      end else if (finishing_cycles != 5'd31) begin
        finishing_cycles <= finishing_cycles + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Origin of passes and of the winner
  // --------------------------------------------------------------------------

  // One flag a marker stage, set for an issue of the current step's reads.
  // start_step clears every flag, because the issues still in flight then
  // belong to the step before. Stage 15 lines up with take.
  reg [15:0] issue_own;
  reg        pass_own;
  reg        pass_abandoned;
  reg        best_own;
  reg        best_abandoned;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_own      <= 16'd0;
      pass_own       <= 1'b0;
      pass_abandoned <= 1'b0;
      best_own       <= 1'b0;
      best_abandoned <= 1'b0;
    end else begin
      issue_own <= start_step ? 16'd0 : {issue_own[14:0], issue_valid};

      if (start_step) begin
        pass_own <= 1'b0;
      end else if (take) begin
        pass_own <= issue_own[15];
      end
      if (take) begin
        pass_abandoned <= overrun && run_live;
      end

      if (start_step) begin
        best_own <= 1'b0;
      end else if (best_load) begin
        best_own <= pass_own;
      end
      if (best_load) begin
        best_abandoned <= pass_abandoned;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cases reached
  // --------------------------------------------------------------------------

  // Sticky flags of the cases that the proofs rest on. The reach task
  // asserts that no trace holds them all, so its counterexample is the
  // witness that one trace from reset reaches every case.
  wire decision       = judge_valid;
  wire abandon_take   = take && overrun && run_live;
  wire last_take_hit  = take && take_last && overrun;
  wire best_last_hit  = best_last && overrun;
  reg  [5:0] reached;

  always @(posedge clk) begin
    if (!rst_n) begin
      reached <= 6'd0;
    end else begin
      reached <= reached | {decision && reached[2],
                            best_last_hit,
                            last_take_hit,
                            abandon_take,
                            abandon,
                            decision};
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // (a) run_finishing is high from the last take until it falls exactly
  // FINISH_BOUND cycles later, and never lasts longer than FINISH_CYCLES
  wire finish_ok = (!(take && take_last) || run_finishing)
                && (take_age == 3'd0 || take_age == FINISH_BOUND || run_finishing)
                && (take_age != FINISH_BOUND || !run_finishing)
                && (!run_finishing || finishing_cycles < FINISH_CYCLES);

  // (b) a step owes one record while it runs or finishes, a record comes
  // only for such a step, and the next step starts only after it
  wire record_ok = (owed == {1'b0, run_live || run_finishing})
                && (!record_event || owed == 2'd1)
                && (!start_step || owed == 2'd0)
                && (record_push == record_event_last);

  // (c) no step reads while a winner reaches its decision, and (d) the
  // winner that reaches a decision comes from a pass of the current step,
  // never from a pass taken in the cycle of an abandon
  wire facts_ok = (!best_last || !run_live)
               && (!take || issue_own[15])
               && (!best_last || (best_own && !best_abandoned));

  // Invariants that make the properties inductive
  wire lemmas_ok = !(run_live && run_finishing)
                && (!reading || (run_live && !issue_step_last))
                && (!issue_valid || run_live)
                && (!best_last || run_finishing)
                && (!judge_valid || run_finishing);

  // A proof asserts its property and the invariants as one output. The
  // engine proves separate outputs one at a time and did not converge on
  // them apart. The bounded tasks check one property alone.
  always @* begin
    if (rst_n) begin
`ifdef LEMMAS
`ifdef CHECK_FINISH
      assert (finish_ok && lemmas_ok);
`endif
`ifdef CHECK_RECORD
      assert (record_ok && finish_ok && lemmas_ok);
`endif
`ifdef CHECK_FACTS
      assert (facts_ok && finish_ok && lemmas_ok);
`endif
`else
`ifdef CHECK_FINISH
      assert (finish_ok);
`endif
`ifdef CHECK_RECORD
      assert (record_ok);
`endif
`ifdef CHECK_FACTS
      assert (facts_ok);
`endif
`ifdef CHECK_REACH
      assert (reached != 6'h3f);
`endif
`endif
    end
  end

endmodule
