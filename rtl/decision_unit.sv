// ============================================================================
// decision_unit.sv - cell state, step scheduling and winner decisions
// ============================================================================

module decision_unit #(
  parameter int LANES = sync_refiner_pkg::LANES
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    cfg_valid,
  input  logic [1:0]                              cfg_cell,
  input  sync_refiner_pkg::cell_set_t             cfg_set,
  output logic                                    cfg_apply,
  output sync_refiner_pkg::cell_status_t [2:0]    status,

  output logic [2:0]                              cell_enable,
  output logic [2:0][1:0]                         cell_offset,

  output logic [2:0]                              identity_change,
  output logic                                    prepare,
  output logic [1:0]                              prepare_cell,
  input  logic                                    prepared,
  output logic                                    read_start,
  input  logic                                    issue_valid,
  input  logic [2:0]                              issue_slot,
  input  logic                                    issue_pass_last,
  input  logic                                    issue_step_last,
  input  logic                                    overrun,
  input  logic [2:0]                              window_full,
  input  logic [2:0]                              fresh_pulse,

  output logic [2:0]                              state_load,
  output logic [9:0]                              load_nid,
  output logic [2:0]                              state_advance,
  output logic [1:0]                              run_cell,

  output logic                                    ramp_clear,
  output logic                                    ramp_start,
  output logic [15:0]                             ramp_da,
  output logic [15:0]                             ramp_dr,
  output logic [15:0]                             ramp_sa,
  output logic [15:0]                             ramp_sr,
  output logic [11:0]                             ramp_nref,
  input  logic                                    ramp_ready,

  output logic                                    lanes_active,
  output logic                                    step_abort,
  output logic                                    step_queued,
  output logic [15:0]                             centre_tc,
  output logic [15:0]                             centre_fc,
  output logic [15:0]                             half_th,
  output logic [15:0]                             half_fh,
  output logic [15:0]                             half_th3,
  output logic [15:0]                             half_fh3,
  output logic [1:0]                              dmrs_offset,
  input  logic                                    acc_valid,
  input  logic                                    acc_pass_last,
  input  logic                                    acc_step_last,
  input  logic [LANES-1:0][24:0]                  lane_metric,
  input  logic [LANES-1:0][2:0]                   lane_hypothesis,

  output logic                                    record_push,
  output logic [63:0]                             record_data,
  input  logic [3:0]                              record_count
);

  import sync_refiner_pkg::*;

  localparam int          STEP_PASSES = (CANDIDATES + LANES - 1) / LANES;
  localparam int          PASS_BITS   = $clog2(STEP_PASSES);
  localparam int          TAKE_DELAY  = 9;
  localparam logic [9:0]  GOLD_STEPS  = 10'd800;
  localparam logic [4:0]  VOTE_CENTRE = 5'd16;

  typedef struct packed {
    logic        valid;
    logic [24:0] metric;
    logic [2:0]  hypothesis;
    logic [4:0]  candidate;
  } entry_t;

  // --------------------------------------------------------------------------
  // Applied sets
  // --------------------------------------------------------------------------

  cell_set_t   applied [3];
  logic        apply_now;
  logic        apply_guard;
  logic [2:0]  apply_cell;
  logic        identity_new;
  logic [3:0]  busy;

  always_comb begin
    unique case (cfg_cell)
      2'd0    : identity_new = (cfg_set.nid != applied[0].nid) || (cfg_set.enable != applied[0].enable);
      2'd1    : identity_new = (cfg_set.nid != applied[1].nid) || (cfg_set.enable != applied[1].enable);
      default : identity_new = (cfg_set.nid != applied[2].nid) || (cfg_set.enable != applied[2].enable);
    endcase
  end

  assign apply_now = cfg_valid
                  && !busy[cfg_cell]
                  && !cfg_apply
                  && !apply_guard;

  for (genvar c = 0; c < 3; c++) begin : gen_set
    logic      set_clk;
    cell_set_t held;

    assign apply_cell[c] = apply_now && (cfg_cell == 2'(c));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (apply_cell[c]),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= cfg_set;
      end
    end

    assign applied[c] = held;
  end

  // cfg_valid falls only after cfg_apply has been seen, so one guard cycle
  // keeps the same set from being applied twice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_apply       <= 1'b0;
      apply_guard     <= 1'b0;
      identity_change <= 3'b000;
      state_load      <= 3'b000;
      load_nid        <= 10'd0;
    end else begin
      cfg_apply       <= apply_now;
      apply_guard     <= cfg_apply;
      identity_change <= apply_cell & {3{identity_new}};
      state_load      <= apply_cell & {3{identity_new}};
      if (apply_now) begin
        load_nid <= cfg_set.nid;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start states
  // --------------------------------------------------------------------------

  logic [9:0] gold_count [3];
  logic [2:0] ready;

  for (genvar c = 0; c < 3; c++) begin : gen_gold_state
    logic gold_count_clk;

    assign state_advance[c] = (gold_count[c] != 10'd0) && !state_load[c];

    clock_gate u_gold_count_gate (
      .clk         (clk),
      .enable      ((apply_cell[c] && identity_new) || state_advance[c]),
      .test_enable (scan_en),
      .gated_clk   (gold_count_clk)
    );

    always_ff @(posedge gold_count_clk or negedge rst_n) begin
      if (!rst_n) begin
        gold_count[c] <= 10'd0;
        ready[c]      <= 1'b0;
      end else if (apply_cell[c] && identity_new) begin
        gold_count[c] <= GOLD_STEPS;
        ready[c]      <= 1'b0;
      end else begin
        gold_count[c] <= gold_count[c] - 1'b1;
        ready[c]      <= gold_count[c] == 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cell state
  // --------------------------------------------------------------------------

  logic [15:0] cell_tc       [3];
  logic [15:0] cell_fc       [3];
  logic [15:0] cell_th       [3];
  logic [15:0] cell_fh       [3];
  logic [2:0]  cell_level    [3];
  logic [2:0]  cell_tracking;
  logic [4:0]  cell_vote     [3];
  logic [2:0]  cell_lock;
  logic [2:0]  cell_overrun;
  logic [2:0]  cell_weak;
  logic [2:0]  fresh;

  for (genvar c = 0; c < 3; c++) begin : gen_outputs
    assign cell_enable[c]     = applied[c].enable;
    assign cell_offset[c]     = applied[c].nid[1:0];

    assign status[c].enabled  = applied[c].enable;
    assign status[c].tracking = cell_tracking[c];
    assign status[c].lock     = cell_lock[c];
    assign status[c].level    = cell_level[c];
    assign status[c].overrun  = cell_overrun[c];
    assign status[c].tc       = cell_tc[c];
    assign status[c].fc       = cell_fc[c];
    assign status[c].vote     = cell_vote[c];
  end

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  logic [2:0]           has_work;
  logic                 choice_valid;
  logic [1:0]           choice_cell;
  logic [1:0]           last_cell;
  logic                 prep_live;
  logic                 prep_waiting;
  logic                 prep_answered;
  logic [1:0]           prep_cell;
  logic                 run_live;
  logic                 run_finishing;
  logic [PASS_BITS-1:0] issue_pass;
  logic                 recheck;
  logic                 start_step;
  logic                 cancel_prepared;
  logic                 begin_prepare;
  logic [4:0]           pending;

  // There is no cell 3, so a set addressed to it is never applied
  assign busy[3] = 1'b1;

  for (genvar c = 0; c < 3; c++) begin : gen_work
    assign busy[c] = ((prep_live || prep_waiting) && prep_cell == 2'(c))
                  || ((run_live || run_finishing) && run_cell == 2'(c));

    assign has_work[c] = applied[c].enable
                      && ready[c]
                      && !(cfg_valid && cfg_cell == 2'(c))
                      && (cell_tracking[c] ? fresh[c]
                                           : (cell_level[c] != 3'd0 || window_full[c]));
  end

  // Round robin, starting after the cell of the last step
  always_comb begin
    choice_valid = 1'b0;
    choice_cell  = last_cell;
    for (int k = 3; k >= 1; k--) begin
      logic [1:0] next_cell;
      logic       next_work;
      next_cell = 2'((32'(last_cell) + k) % 3);
      unique case (next_cell)
        2'd0    : next_work = has_work[0];
        2'd1    : next_work = has_work[1];
        default : next_work = has_work[2];
      endcase
      if (next_work) begin
        choice_valid = 1'b1;
        choice_cell  = next_cell;
      end
    end
  end

  assign pending = 5'(record_count)
                 + 5'(run_live || run_finishing)
                 + 5'(record_push);

  // The next step is prepared when the running step's last pass reaches
  // slot 6. The bank array answers once the sequencer has left the bank
  // that it reads, and the ramp follows the pass, so the next step is ready
  // by the running step's end. Its decision can still take the cell's work
  // away, so the choice is checked again after it.
  assign begin_prepare = !prep_live
                      && !prep_waiting
                      && !prepare
                      && !recheck
                      && !overrun
                      && choice_valid
                      && (pending < 5'd8)
                      && (!run_live
                          || (issue_valid
                              && issue_pass == PASS_BITS'(STEP_PASSES - 1)
                              && issue_slot >= 3'd6));

  assign cancel_prepared = recheck
                        && prep_live
                        && !(choice_valid && choice_cell == prep_cell);

  assign start_step = prep_live
                   && prep_answered
                   && ramp_ready
                   && !ramp_start
                   && !run_live
                   && !run_finishing
                   && !overrun
                   && !cancel_prepared;

  // Prepared and running cell, selected without an index past cell 2
  /* verilator lint_off UNUSEDSIGNAL */
  cell_set_t   prep_set;
  cell_set_t   run_set;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] prep_tc;
  logic [15:0] prep_fc;
  logic [15:0] prep_th;
  logic [15:0] prep_fh;
  logic [2:0]  prep_level;
  logic        prep_tracking;
  logic        prep_weak;
  logic [4:0]  prep_vote;

  always_comb begin
    unique case (prep_cell)
      2'd0 : begin
        prep_set      = applied[0];
        prep_tc       = cell_tc[0];
        prep_fc       = cell_fc[0];
        prep_th       = cell_th[0];
        prep_fh       = cell_fh[0];
        prep_level    = cell_level[0];
        prep_tracking = cell_tracking[0];
        prep_weak     = cell_weak[0];
        prep_vote     = cell_vote[0];
      end
      2'd1 : begin
        prep_set      = applied[1];
        prep_tc       = cell_tc[1];
        prep_fc       = cell_fc[1];
        prep_th       = cell_th[1];
        prep_fh       = cell_fh[1];
        prep_level    = cell_level[1];
        prep_tracking = cell_tracking[1];
        prep_weak     = cell_weak[1];
        prep_vote     = cell_vote[1];
      end
      default : begin
        prep_set      = applied[2];
        prep_tc       = cell_tc[2];
        prep_fc       = cell_fc[2];
        prep_th       = cell_th[2];
        prep_fh       = cell_fh[2];
        prep_level    = cell_level[2];
        prep_tracking = cell_tracking[2];
        prep_weak     = cell_weak[2];
        prep_vote     = cell_vote[2];
      end
    endcase
  end

  always_comb begin
    unique case (run_cell)
      2'd0    : run_set = applied[0];
      2'd1    : run_set = applied[1];
      default : run_set = applied[2];
    endcase
  end

  assign ramp_da   = prep_set.da;
  assign ramp_dr   = prep_set.dr;
  assign ramp_sa   = prep_set.sa;
  assign ramp_sr   = prep_set.sr;
  assign ramp_nref = prep_set.nref;

  // --------------------------------------------------------------------------
  // Step broadcast
  // --------------------------------------------------------------------------

  logic [2:0]  step_level;
  logic        step_tracking;
  logic        step_weak;
  logic [4:0]  step_vote;
  logic        step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start_step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_tc     <= 16'd0;
      centre_fc     <= 16'd0;
      half_th       <= 16'd0;
      half_fh       <= 16'd0;
      half_th3      <= 16'd0;
      half_fh3      <= 16'd0;
      dmrs_offset   <= 2'd0;
      step_level    <= 3'd0;
      step_tracking <= 1'b0;
      step_weak     <= 1'b0;
      step_vote     <= VOTE_CENTRE;
    end else begin
      centre_tc     <= prep_tc;
      centre_fc     <= prep_fc;
      half_th       <= prep_th;
      half_fh       <= prep_fh;
      half_th3      <= prep_th + (prep_th << 1);
      half_fh3      <= prep_fh + (prep_fh << 1);
      dmrs_offset   <= prep_set.nid[1:0];
      step_level    <= prep_level;
      step_tracking <= prep_tracking;
      step_weak     <= prep_weak;
      step_vote     <= prep_vote;
    end
  end

  // --------------------------------------------------------------------------
  // Lane results
  // --------------------------------------------------------------------------

  logic [1:0]           take_delay [TAKE_DELAY];
  logic                 take;
  logic                 take_last;
  logic [PASS_BITS-1:0] result_pass;
  entry_t               lane_entry [LANES];
  logic [LANES-1:0]     lane_wins;
  entry_t               lane_best;
  entry_t               pass_best;
  logic                 pass_valid;
  logic                 pass_first;
  logic                 pass_last;
  entry_t               best;
  logic                 best_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < TAKE_DELAY; d++) begin
        take_delay[d] <= 2'b00;
      end
    end else begin
      take_delay[0] <= {acc_valid && acc_pass_last, acc_valid && acc_step_last};
      for (int d = 1; d < TAKE_DELAY; d++) begin
        take_delay[d] <= take_delay[d-1];
      end
    end
  end

  // Lane results are steady from this cycle until the next pass ends
  assign take      = take_delay[TAKE_DELAY-1][1] && (run_live || run_finishing);
  assign take_last = take_delay[TAKE_DELAY-1][0];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_entry
    logic [5:0] index;
    assign index                    = 6'(result_pass) * 6'(LANES) + 6'(l);
    assign lane_entry[l].valid      = index < 6'(CANDIDATES);
    assign lane_entry[l].metric     = lane_metric[l];
    assign lane_entry[l].hypothesis = lane_hypothesis[l];
    assign lane_entry[l].candidate  = index[4:0];
  end

  // All lanes are compared at once, so the stage holds one comparator
  // depth. A lane wins over lower lanes only with a larger metric.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_wins[k] = lane_entry[k].valid;
      for (int j = 0; j < LANES; j++) begin
        if (j < k && lane_entry[j].valid && lane_entry[k].metric <= lane_entry[j].metric) begin
          lane_wins[k] = 1'b0;
        end
        if (j > k && lane_entry[j].valid && lane_entry[k].metric < lane_entry[j].metric) begin
          lane_wins[k] = 1'b0;
        end
      end
    end
    lane_best = '0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_wins[k]) begin
        lane_best = lane_best | lane_entry[k];
      end
    end
  end

  logic take_clk;

  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_best <= '0;
    end else begin
      pass_best <= lane_best;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pass <= '0;
      pass_valid  <= 1'b0;
      pass_first  <= 1'b0;
      pass_last   <= 1'b0;
      best_last   <= 1'b0;
    end else begin
      pass_valid <= take;
      pass_first <= result_pass == '0;
      pass_last  <= take_last;
      if (start_step || (overrun && run_live)) begin
        result_pass <= '0;
      end else if (take) begin
        result_pass <= take_last ? '0 : result_pass + 1'b1;
      end
      best_last <= pass_valid && pass_last;
    end
  end

  // Step winner
  logic best_clk;

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (pass_valid && (pass_first || !best.valid || pass_best.metric > best.metric)),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
    end else begin
      best <= pass_best;
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic        judge_valid;
  logic        judge_lock;
  logic        judge_converge;
  logic [15:0] judge_tc;
  logic [15:0] judge_fc;
  logic [4:0]  judge_vote;
  logic [1:0]  judge_column_f;
  logic [2:0]  judge_hypothesis;
  logic [15:0] judge_metric;
  logic [2:0]  finest;
  logic [1:0]  best_column_t;
  logic [1:0]  best_column_f;
  logic [15:0] best_step_t;
  logic [15:0] best_step_f;
  logic [15:0] move_t;
  logic [15:0] move_f;

  assign finest        = (run_set.levels == 3'd0) ? 3'd1 : run_set.levels;
  assign best_column_t = best.candidate[1:0];
  assign best_column_f = best.candidate[3:2];
  assign best_step_t   = (best_column_t == 2'd0 || best_column_t == 2'd3) ? half_th3 : half_th;
  assign best_step_f   = (best_column_f == 2'd0 || best_column_f == 2'd3) ? half_fh3 : half_fh;

  // A search moves to the winner. A tracking step moves by two half
  // spacings towards the winner's side, which is the side the vote counter
  // moved to, because a stored vote never sits at 0 or 31.
  assign move_t = step_tracking ? (half_th << 1) : best_step_t;
  assign move_f = step_tracking ? (half_fh << 1) : best_step_f;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
    end else begin
      judge_valid <= best_last;
    end
  end

  always_ff @(posedge clk) begin
    judge_lock       <= best.metric[23:8] >= run_set.thresh;
    judge_converge   <= (step_level + 3'd1) == finest;
    judge_tc         <= best_column_t[1] ? centre_tc + move_t : centre_tc - move_t;
    judge_fc         <= best_column_f[1] ? centre_fc + move_f : centre_fc - move_f;
    judge_vote       <= best_column_t[1] ? step_vote + 5'd1 : step_vote - 5'd1;
    judge_column_f   <= best_column_f;
    judge_hypothesis <= best.hypothesis;
    judge_metric     <= best.metric[23:8];
  end

  // The first tracking step below THRESH holds the cell, and a second one
  // in a row is loss of lock. The step's own copy of the cell's weak flag
  // keeps the run cell's select off this path.
  logic weak_hold;

  assign weak_hold = !judge_lock && step_tracking && !step_weak;

  logic [15:0] next_tc;
  logic [15:0] next_fc;
  logic [15:0] next_th;
  logic [15:0] next_fh;
  logic [2:0]  next_level;
  logic        next_tracking;
  logic [4:0]  next_vote;

  always_comb begin
    next_tc       = centre_tc;
    next_fc       = centre_fc;
    next_th       = half_th;
    next_fh       = half_fh;
    next_level    = step_level;
    next_tracking = step_tracking;
    next_vote     = step_vote;
    if (weak_hold) begin
      next_tracking = 1'b1;
    end else if (!judge_lock) begin
      next_tc       = run_set.tc0;
      next_fc       = run_set.fc0;
      next_th       = run_set.th0;
      next_fh       = run_set.fh0;
      next_level    = 3'd0;
      next_tracking = 1'b0;
      next_vote     = VOTE_CENTRE;
    end else if (!step_tracking) begin
      next_tc    = judge_tc;
      next_fc    = judge_fc;
      next_th    = half_th >> 1;
      next_fh    = half_fh >> 1;
      next_level = step_level + 3'd1;
      if (judge_converge) begin
        next_tracking = 1'b1;
        next_vote     = VOTE_CENTRE;
      end
    end else begin
      next_vote = judge_vote;
      if (judge_vote == 5'd31 || judge_vote == 5'd0) begin
        next_tc   = judge_tc;
        next_vote = VOTE_CENTRE;
      end
      if (judge_column_f == 2'd0 || judge_column_f == 2'd3) begin
        next_fc = judge_fc;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Overrun
  // --------------------------------------------------------------------------

  // Only a step that has begun to read is abandoned and reported. A
  // prepared step is dropped unreported and prepared again, and a burst
  // after the last read leaves the finishing step's record as it was.
  logic       abandon;
  logic [1:0] abandon_cell;
  logic       abandon_lock;

  logic [15:0] abandon_tc;
  logic [15:0] abandon_fc;
  logic [2:0]  abandon_level;
  logic        abandon_tracking;
  logic [4:0]  abandon_vote;

  assign abandon      = overrun && run_live;
  assign abandon_cell = run_cell;
  assign abandon_lock = run_set.thresh == 16'd0;

  always_comb begin
    unique case (abandon_cell)
      2'd0 : begin
        abandon_tc       = cell_tc[0];
        abandon_fc       = cell_fc[0];
        abandon_level    = cell_level[0];
        abandon_tracking = cell_tracking[0];
        abandon_vote     = cell_vote[0];
      end
      2'd1 : begin
        abandon_tc       = cell_tc[1];
        abandon_fc       = cell_fc[1];
        abandon_level    = cell_level[1];
        abandon_tracking = cell_tracking[1];
        abandon_vote     = cell_vote[1];
      end
      default : begin
        abandon_tc       = cell_tc[2];
        abandon_fc       = cell_fc[2];
        abandon_level    = cell_level[2];
        abandon_tracking = cell_tracking[2];
        abandon_vote     = cell_vote[2];
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Step control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare       <= 1'b0;
      prepare_cell  <= 2'd0;
      ramp_clear    <= 1'b0;
      ramp_start    <= 1'b0;
      read_start    <= 1'b0;
      prep_live     <= 1'b0;
      prep_waiting  <= 1'b0;
      prep_answered <= 1'b0;
      prep_cell     <= 2'd0;
      run_live      <= 1'b0;
      run_finishing <= 1'b0;
      run_cell      <= 2'd0;
      last_cell     <= 2'd2;
      issue_pass    <= '0;
      recheck       <= 1'b0;
      lanes_active  <= 1'b0;
      step_abort    <= 1'b0;
    end else begin
      prepare    <= begin_prepare;
      ramp_clear <= begin_prepare;
      ramp_start <= prepared && prep_waiting && prep_live;
      read_start <= start_step;
      step_abort <= overrun && run_live;
      recheck    <= judge_valid;

      if (begin_prepare) begin
        prepare_cell  <= choice_cell;
        prep_cell     <= choice_cell;
        prep_live     <= 1'b1;
        prep_waiting  <= 1'b1;
        prep_answered <= 1'b0;
      end else begin
        if (prepared) begin
          prep_waiting <= 1'b0;
          if (prep_waiting) begin
            prep_answered <= 1'b1;
          end
        end
        if (start_step || cancel_prepared || (overrun && prep_live)) begin
          prep_live <= 1'b0;
        end
      end

      if (start_step) begin
        run_live     <= 1'b1;
        run_cell     <= prep_cell;
        last_cell    <= prep_cell;
        issue_pass   <= '0;
        lanes_active <= 1'b1;
      end else if (overrun && run_live) begin
        run_live     <= 1'b0;
        lanes_active <= 1'b0;
      end else begin
        if (run_live && issue_valid && issue_pass_last) begin
          if (issue_step_last) begin
            run_live      <= 1'b0;
            run_finishing <= 1'b1;
          end else begin
            issue_pass <= issue_pass + 1'b1;
          end
        end
        if (take && take_last) begin
          lanes_active <= 1'b0;
        end
        if (judge_valid) begin
          run_finishing <= 1'b0;
        end
      end
    end
  end

  // Marks a next step that was prepared before the running one ended and
  // was neither dropped nor cancelled, for the lanes' turnaround check. An
  // abandoned step clears it, because its lanes end without a turnaround.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_queued <= 1'b0;
    end else if (overrun && (run_live || prep_live)) begin
      step_queued <= 1'b0;
    end else if (run_live && issue_valid && issue_step_last) begin
      step_queued <= prep_live;
    end else if (cancel_prepared) begin
      step_queued <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Cell state and records
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < 3; c++) begin : gen_cell
    logic        judged;
    logic        position_clk;
    logic [15:0] tc;
    logic [15:0] fc;
    logic [15:0] th;
    logic [15:0] fh;
    logic [2:0]  level;
    logic [4:0]  vote;
    logic        tracking;
    logic        weak_flag;

    assign judged = judge_valid && run_cell == 2'(c);

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (apply_cell[c] | judged),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        tc       <= 16'd0;
        fc       <= 16'd0;
        th       <= 16'd0;
        fh       <= 16'd0;
        level    <= 3'd0;
        tracking <= 1'b0;
        vote     <= VOTE_CENTRE;
      end else if (apply_cell[c]) begin
        tc       <= cfg_set.tc0;
        fc       <= cfg_set.fc0;
        th       <= cfg_set.th0;
        fh       <= cfg_set.fh0;
        level    <= 3'd0;
        tracking <= 1'b0;
        vote     <= VOTE_CENTRE;
      end else begin
        tc       <= next_tc;
        fc       <= next_fc;
        th       <= next_th;
        fh       <= next_fh;
        level    <= next_level;
        tracking <= next_tracking;
        vote     <= next_vote;
      end
    end

    assign cell_tc[c]    = tc;
    assign cell_fc[c]    = fc;
    assign cell_th[c]    = th;
    assign cell_fh[c]    = fh;
    assign cell_level[c] = level;
    assign cell_vote[c]  = vote;

    assign cell_tracking[c] = tracking;

    // Set by a weak tracking step while clear, cleared by the cell's other
    // decisions and by a set applied to it; an overrun leaves it
    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        weak_flag <= 1'b0;
      end else if (apply_cell[c]) begin
        weak_flag <= 1'b0;
      end else begin
        weak_flag <= weak_hold;
      end
    end

    assign cell_weak[c] = weak_flag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cell_lock[c]    <= 1'b0;
        cell_overrun[c] <= 1'b0;
        fresh[c]        <= 1'b0;
      end else begin
        // An applied set leaves the lock and overrun bits of the last step
        if (judged && !apply_cell[c]) begin
          cell_lock[c]    <= judge_lock;
          cell_overrun[c] <= 1'b0;
        end else if (abandon && abandon_cell == 2'(c) && !apply_cell[c]) begin
          cell_lock[c]    <= abandon_lock;
          cell_overrun[c] <= 1'b1;
        end

        // A new burst marks the cell even in the cycle its step starts
        if (fresh_pulse[c]) begin
          fresh[c] <= 1'b1;
        end else if (apply_cell[c]
                  || (start_step && prep_cell == 2'(c))) begin
          fresh[c] <= 1'b0;
        end
      end
    end
  end

  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (judge_valid | abandon),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_push <= 1'b0;
    end else begin
      record_push <= judge_valid || abandon;
    end
  end

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= 64'd0;
    end else if (judge_valid) begin
      record_data <= {next_tc,
                      next_fc,
                      judge_metric,
                      run_cell,
                      1'b0,
                      judge_lock,
                      next_tracking,
                      step_level,
                      judge_hypothesis,
                      next_vote};
    end else begin
      record_data <= {abandon_tc,
                      abandon_fc,
                      16'd0,
                      abandon_cell,
                      1'b1,
                      abandon_lock,
                      abandon_tracking,
                      abandon_level,
                      3'd0,
                      abandon_vote};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(judge_valid && abandon))
        else $error("decision and overrun record in one cycle");
      assert (!judge_valid || step_weak == cell_weak[run_cell])
        else $error("step copy of the weak flag differs from the run cell's flag at a decision");
    end
  end

endmodule
