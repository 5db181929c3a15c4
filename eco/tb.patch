--- a/tb/sync_refiner_tb.sv
+++ b/tb/sync_refiner_tb.sv
@@ -1946,6 +1946,219 @@
   endtask
 
   // ==========================================================================
+  // Overrun sweep
+  // ==========================================================================
+
+  // Overrun timing in clk edges, from the first beat F of a burst or from
+  // the edge R at which the finishing step's record leaves
+  localparam int RECORD_SPACING = STEP_CYCLES + 22;
+  localparam int RECORD_LIMIT   = STEP_CYCLES + 24;
+  localparam int BANKS_LOST     = 2;
+  localparam int LAST_READ      = -22;
+  localparam int NEXT_READ      = -1;
+  localparam int OVERRUN_DELAY  = 5;
+  localparam int RESTART_DELAY  = 30;
+  localparam int RESTART_LIMIT  = RESTART_DELAY + RECORD_LIMIT;
+
+  // For a negative offset the anchor is the record before the finishing
+  // step, otherwise it is the finishing record itself
+  typedef struct {
+    string  part;
+    int     offset;
+    longint anchor;
+    longint first_beat;
+    int     mark;
+  } shot_t;
+
+  shot_t  sweep_shots [$];
+  longint sweep_since   = 0;
+  bit     sweep_stopped = 0;
+
+  function automatic int history_index(longint when);
+    for (int i = sb.history.size() - 1; i >= 0; i--) begin
+      if (sb.history[i].cycle == when) return i;
+    end
+    return -1;
+  endfunction
+
+  // Next record of a step that started after the burst at since. It is seen
+  // before its edge, so that a burst at offset 0 starts in the same cycle.
+  // A record up to 30 cycles past the longest restart still serves, so that
+  // a late restart is reported and the sweep goes on.
+  task automatic await_anchor(longint since, output longint anchor);
+    anchor = -1;
+    while (cycle <= since + RESTART_LIMIT + 30) begin
+      @(negedge clk);
+      if (res_tvalid === 1'b1 && res_tdata[13] === 1'b0 && cycle > since + STEP_CYCLES) begin
+        anchor = cycle;
+        return;
+      end
+    end
+  endtask
+
+  // Records from the burst of one shot up to the anchor of the next one
+  function automatic void judge_shot(shot_t shot, int last);
+    longint    finish;
+    bit        finish_reads;
+    bit        next_reads;
+    int        overruns_expected;
+    int        overruns;
+    bit        finish_seen;
+    bit        restart_seen;
+    string     name;
+    string     outcome;
+    decision_t d;
+    longint    after;
+
+    name   = $sformatf("overrun sweep, %s, offset %0d, first beat at %0d", shot.part, shot.offset, shot.first_beat);
+    finish = (shot.offset < 0) ? shot.anchor + RECORD_SPACING : shot.anchor;
+    finish_reads      = (shot.first_beat + BANKS_LOST <= finish + LAST_READ);
+    next_reads        = (shot.first_beat + BANKS_LOST >= finish + NEXT_READ);
+    overruns_expected = int'(finish_reads) + int'(next_reads);
+    overruns     = 0;
+    finish_seen  = (shot.offset >= 0);
+    restart_seen = 0;
+    outcome      = "";
+    if (shot.offset > 0) outcome = $sformatf("record at F - %0d", shot.offset);
+    if (shot.offset == 0) outcome = "record at F";
+    if (last < 0) last = sb.history.size() - 1;
+
+    for (int i = shot.mark; i <= last; i++) begin
+      d     = sb.history[i];
+      after = d.cycle - shot.first_beat;
+      if (d.record.overrun) begin
+        overruns++;
+        outcome = {outcome, $sformatf(", overrun of cell %0d at F + %0d", d.record.cell_number, after)};
+        if (overruns > overruns_expected)
+          error($sformatf("%s: overrun record of cell %0d at %0d, but no step was reading when the banks were lost",
+                          name, d.record.cell_number, d.cycle));
+        else if (after != OVERRUN_DELAY)
+          error($sformatf("%s: overrun record at F + %0d, expected F + %0d", name, after, OVERRUN_DELAY));
+      end else if (after < STEP_CYCLES) begin
+        outcome = {outcome, $sformatf("record at F + %0d", after)};
+        if (finish_seen || finish_reads)
+          error($sformatf("%s: record of cell %0d at %0d from a step that was abandoned or had not begun to read",
+                          name, d.record.cell_number, d.cycle));
+        else if (d.cycle > shot.anchor + RECORD_LIMIT)
+          error($sformatf("%s: finishing record at %0d, more than %0d cycles after the record at %0d",
+                          name, d.cycle, RECORD_LIMIT, shot.anchor));
+        else if (d.cycle != finish)
+          error($sformatf("%s: finishing record at %0d, %0d cycles after the record before it, not %0d",
+                          name, d.cycle, d.cycle - shot.anchor, RECORD_SPACING));
+        finish_seen = 1;
+      end else begin
+        outcome = {outcome, $sformatf(", next record at F + %0d", after)};
+        if (restart_seen)
+          error($sformatf("%s: second record at %0d before the next burst", name, d.cycle));
+        else if (after > RESTART_LIMIT)
+          error($sformatf("%s: next record at F + %0d, after the longest restart of F + %0d", name, after, RESTART_LIMIT));
+        restart_seen = 1;
+      end
+    end
+
+    if (!finish_seen && !finish_reads)
+      error($sformatf("%s: no record of the finishing step by %0d", name, shot.anchor + RECORD_LIMIT));
+    if (overruns < overruns_expected)
+      error($sformatf("%s: no overrun record of the step that was reading at %0d", name, shot.first_beat + BANKS_LOST));
+    if (!restart_seen)
+      error($sformatf("%s: no step started again, no record by F + %0d", name, RESTART_LIMIT));
+    if (outcome.len() > 2 && outcome.substr(0, 1) == ", ") outcome = outcome.substr(2, outcome.len() - 1);
+    if (outcome.len() == 0) outcome = "no record";
+    $display("overrun sweep, %s offset %3d: %s", padded(shot.part, 11), shot.offset, outcome);
+  endfunction
+
+  // One burst at the offset from the finishing record, aimed from the
+  // record before it when the offset is negative
+  task automatic sweep_shot(string part, int offset, bit [2:0] cells, ref int burst);
+    shot_t  shot;
+    longint anchor;
+    int     index;
+    await_anchor(sweep_since, anchor);
+    if (anchor < 0) begin
+      if (sweep_shots.size() > 0) judge_shot(sweep_shots[$], -1);
+      error($sformatf("overrun sweep stopped before %s offset %0d: no record since %0d", part, offset,
+                      (sb.history.size() > 0) ? sb.history[$].cycle : sweep_since));
+      sweep_stopped = 1;
+      return;
+    end
+    shot.part       = part;
+    shot.offset     = offset;
+    shot.anchor     = anchor;
+    shot.first_beat = (offset < 0) ? anchor + RECORD_SPACING + offset : anchor + offset;
+    while (cycle < shot.first_beat) @(negedge clk);
+    send_burst(burst, cells);
+    burst++;
+    if (sb.burst_time[$] != shot.first_beat)
+      error($sformatf("overrun sweep, %s, offset %0d: first beat at %0d, aimed at %0d", part, offset,
+                      sb.burst_time[$], shot.first_beat));
+    index     = history_index(anchor);
+    shot.mark = index + 1;
+    if (sweep_shots.size() > 0) judge_shot(sweep_shots[$], index);
+    sweep_shots.push_back(shot);
+    sweep_since = shot.first_beat;
+  endtask
+
+  // Every record from entry first on follows the one before it in turn
+  function automatic void check_rotation(int first);
+    string     order;
+    decision_t d;
+    int        previous;
+    order = "";
+    for (int i = first; i < sb.history.size(); i++) begin
+      d     = sb.history[i];
+      order = {order, $sformatf(" %0d", d.record.cell_number)};
+      if (i == first) continue;
+      previous = sb.history[i - 1].record.cell_number;
+      if (d.record.cell_number == previous)
+        error($sformatf("overrun sweep, three cells: cell %0d gave two records in a row, the second at %0d",
+                        previous, d.cycle));
+      else if (d.record.cell_number != (previous + 1) % CELLS)
+        error($sformatf("overrun sweep, three cells: record of cell %0d at %0d follows one of cell %0d",
+                        d.record.cell_number, d.cycle, previous));
+    end
+    $display("overrun sweep, three cells, record order:%s", order);
+  endfunction
+
+  // Cell 0 steps back to back and a burst lands at every offset from its
+  // last abandoning first beat, R - 24, to R + 8. Then three cells take
+  // turns with a burst before the start of each prepared step.
+  task automatic test_overrun_sweep();
+    int         burst = 2000;
+    int         round_offsets [] = '{-20, -14, -9, -6, -5, -4};
+    int         first_turn;
+    longint     anchor;
+    cell_config cfg;
+
+    // Cell 0 never reaches THRESH, so every step is a level-0 search
+    for (int c = 0; c < CELLS; c++) begin
+      cfg = default_set(c, 7);
+      if (c == 0) cfg.thresh = 16'hFFFF;
+      default_signal(c, cfg);
+      write_set(c, cfg);
+    end
+    commit_cells(3'b111);
+    settle_sets();
+    fill_window(3'b001, burst);
+    sweep_since = sb.burst_time[$];
+
+    // One cell, with blocks of cells 1 and 2 in the last eight bursts
+    for (int offset = -24; offset <= 8 && !sweep_stopped; offset++) begin
+      sweep_shot("one cell", offset, (offset > 0) ? 3'b111 : 3'b001, burst);
+    end
+
+    // Three cells in turn from the ninth burst with all three
+    first_turn = sweep_shots.size();
+    foreach (round_offsets[k]) begin
+      if (!sweep_stopped) sweep_shot("three cells", round_offsets[k], 3'b111, burst);
+    end
+    if (sweep_stopped) return;
+    await_anchor(sweep_since, anchor);
+    clk_wait(2);
+    judge_shot(sweep_shots[$], (anchor < 0) ? -1 : history_index(anchor));
+    check_rotation(sweep_shots[first_turn].mark);
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -1953,11 +2166,12 @@
     #0.01;
     void'($urandom(seed));
     case (test_name)
-      "tracking": cycle_limit = 700000;
-      "resets":   cycle_limit = 700000;
-      "winners":  cycle_limit = 1000000;
-      "weak":     cycle_limit = 1500000;
-      default:    cycle_limit = 400000;
+      "tracking":      cycle_limit = 700000;
+      "resets":        cycle_limit = 700000;
+      "winners":       cycle_limit = 1000000;
+      "weak":          cycle_limit = 1500000;
+      "overrun_sweep": cycle_limit = 800000;
+      default:         cycle_limit = 400000;
     endcase
     // Reset twice: a synchronized reset that starts low from a random state has no
     // falling edge for the asynchronous resets behind it until the second one
@@ -1966,21 +2180,22 @@
     reset_both(test_name == "min_reset" ? 250.0 : 300.0);
     ring_wait(4);
     case (test_name)
-      "search":    test_search();
-      "overrun":   test_overrun();
-      "identity":  test_identity();
-      "stalls":    test_stalls();
-      "ring":      test_ring();
-      "resets":    test_resets();
-      "min_reset": test_min_reset();
-      "workload":  test_workload();
-      "tracking":  test_tracking();
-      "winners":   test_winners();
-      "xcheck":    test_xcheck();
-      "weak":      test_weak();
-      "weak_hold": test_weak_hold();
-      "weak_idle": test_weak_idle();
-      default:     error($sformatf("unknown test %s", test_name));
+      "search":        test_search();
+      "overrun":       test_overrun();
+      "identity":      test_identity();
+      "stalls":        test_stalls();
+      "ring":          test_ring();
+      "resets":        test_resets();
+      "min_reset":     test_min_reset();
+      "workload":      test_workload();
+      "tracking":      test_tracking();
+      "winners":       test_winners();
+      "xcheck":        test_xcheck();
+      "weak":          test_weak();
+      "weak_hold":     test_weak_hold();
+      "weak_idle":     test_weak_idle();
+      "overrun_sweep": test_overrun_sweep();
+      default:         error($sformatf("unknown test %s", test_name));
     endcase
     clk_wait(100);
     $display("records %0d %0d %0d, overruns %0d %0d %0d, cycles %0d", sb.records[0], sb.records[1], sb.records[2],
