--- a/tb/sync_refiner_scoreboard_pkg.sv
+++ b/tb/sync_refiner_scoreboard_pkg.sv
@@ -30,6 +30,12 @@
     int        peak_element;
     int        peak_value;
 
+    // Second, weaker path under its own hypothesis
+    int        spur_amplitude;
+    bit [15:0] spur_timing;
+    bit [15:0] spur_frequency;
+    int        spur_hypothesis;
+
     function new();
       amplitude    = 2000;
       noise        = 8;
@@ -39,6 +45,10 @@
       phase_start  = '0;
       peak_element = -1;
       peak_value   = 0;
+      spur_amplitude  = 0;
+      spur_timing     = '0;
+      spur_frequency  = '0;
+      spur_hypothesis = 0;
     endfunction
 
     static function int clip(int value);
@@ -55,6 +65,7 @@
     // 720 beats of one block, symbols 0 to 2
     function void block(cell_config cfg, bit [11:0] burst, ref bit [31:0] beats [720]);
       gold_t     gold;
+      gold_t     spur_gold;
       int        offset;
       int        element;
       int        k;
@@ -66,8 +77,9 @@
       real       s;
       int        value_i;
       int        value_q;
-      gold   = cfg.gold(hypothesis);
-      offset = int'(cfg.nid % 4);
+      gold      = cfg.gold(hypothesis);
+      spur_gold = cfg.gold(spur_hypothesis);
+      offset    = int'(cfg.nid % 4);
       for (int symbol = 0; symbol < 3; symbol++) begin
         for (int j = 0; j < SYMBOL_BEATS; j++) begin
           element = beat_element(symbol, j, offset);
@@ -83,8 +95,21 @@
           angle = 2.0 * 3.14159265358979323846 * real'(phase) / 65536.0;
           c     = $cos(angle);
           s     = $sin(angle);
-          value_i = clip(int'(real'(amplitude) * (s0 * c - s1 * s)) + spread(noise));
-          value_q = clip(int'(real'(amplitude) * (s0 * s + s1 * c)) + spread(noise));
+          value_i = int'(real'(amplitude) * (s0 * c - s1 * s)) + spread(noise);
+          value_q = int'(real'(amplitude) * (s0 * s + s1 * c)) + spread(noise);
+          if (spur_amplitude != 0) begin
+            s0    = spur_gold[2 * element] ? -1 : 1;
+            s1    = spur_gold[2 * element + 1] ? -1 : 1;
+            phase = 16'(ramp_phase(cfg, burst, symbol) + 16'(int'(burst) * int'(spur_frequency))
+                        - 16'(k * int'(spur_timing)) + phase_start);
+            angle = 2.0 * 3.14159265358979323846 * real'(phase) / 65536.0;
+            c     = $cos(angle);
+            s     = $sin(angle);
+            value_i += int'(real'(spur_amplitude) * (s0 * c - s1 * s));
+            value_q += int'(real'(spur_amplitude) * (s0 * s + s1 * c));
+          end
+          value_i = clip(value_i);
+          value_q = clip(value_q);
           if (element == peak_element) begin
             value_i = peak_value;
             value_q = -peak_value;
@@ -99,6 +124,16 @@
   // Scoreboard
   // ==========================================================================
 
+  // One checked record with the model's cell state at its step start
+  typedef struct {
+    longint   cycle;
+    record_t  record;
+    bit       tracking;
+    bit       weak_flag;
+    bit [4:0] vote;
+    int       winner;
+  } decision_t;
+
   class scoreboard;
     capture_model capture;
     cell_config   applied   [CELLS];
@@ -136,6 +171,10 @@
     int           won_hypothesis;
     int           wins [CANDIDATES][HYPOTHESES];
 
+    // Every checked record in order, and the state behind the last prediction
+    decision_t    history [$];
+    cell_state    step_start;
+
     function new();
       capture = new();
       foreach (applied[c]) begin
@@ -290,6 +329,8 @@
                               bank_image image, output string why);
       step_outcome outcome;
       why = "";
+      step_start    = st.copy();
+      won_candidate = -1;
       if (overrun) return overrun_record(cfg, st, c);
       if (!cfg.enable) why = "step of a disabled cell";
       else if (!st.tracking && st.level == 0 && image.valid_slots(c) != WINDOW)
@@ -370,6 +411,8 @@
       end
 
       if (verbose) $display("cycle %0d record %s", now, record_text(got));
+      history.push_back('{cycle: now, record: got, tracking: step_start.tracking, weak_flag: step_start.weak_flag,
+                          vote: step_start.vote, winner: won_candidate});
       last[c]             = got;
       last_record[c]      = now;
       step_since_apply[c] = 1;
--- a/tb/sync_refiner_tb.sv
+++ b/tb/sync_refiner_tb.sv
@@ -1413,6 +1413,539 @@
   endtask
 
   // ==========================================================================
+  // Weak tracking steps
+  // ==========================================================================
+
+  localparam int STEP_CYCLES = PASS_CYCLES * PASSES;
+
+  cell_config weak_cfg    [CELLS];
+  int         weak_window [CELLS][WINDOW];
+  int         tail_first  = 0;
+  int         cases_run   = 0;
+  int         cases_hit   = 0;
+
+  // Decided step as one letter: S or s locked in tracking or search, H held,
+  // L loss of lock, w search below THRESH, O overrun
+  function automatic byte step_kind(decision_t d);
+    if (d.record.overrun) return "O";
+    if (d.record.lock)    return d.tracking ? "S" : "s";
+    if (!d.tracking)      return "w";
+    return d.weak_flag ? "L" : "H";
+  endfunction
+
+  function automatic string step_kinds(int c, int first);
+    string kinds = "";
+    for (int i = first; i < sb.history.size(); i++) begin
+      if (sb.history[i].record.cell_number == c) kinds = $sformatf("%s%c", kinds, step_kind(sb.history[i]));
+    end
+    return kinds;
+  endfunction
+
+  // First record of cell c from entry first on whose kind is one of kinds, or -1
+  function automatic int find_step(int c, int first, string kinds);
+    for (int i = first; i < sb.history.size(); i++) begin
+      if (sb.history[i].record.cell_number != c) continue;
+      for (int k = 0; k < kinds.len(); k++) begin
+        if (step_kind(sb.history[i]) == kinds[k]) return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int previous_step(int c, int index);
+    for (int i = index - 1; i >= 0; i--) begin
+      if (sb.history[i].record.cell_number == c && !sb.history[i].record.overrun) return i;
+    end
+    return -1;
+  endfunction
+
+  function automatic bit has_kinds(string kinds, string pattern);
+    for (int i = 0; i + pattern.len() <= kinds.len(); i++) begin
+      if (kinds.substr(i, i + pattern.len() - 1) == pattern) return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic string padded(string text, int width);
+    string result = text;
+    while (result.len() < width) result = {result, " "};
+    return result;
+  endfunction
+
+  function automatic void weak_case(string name, bit hit, string detail);
+    cases_run++;
+    if (hit) cases_hit++;
+    $display("case %s %s %s", padded(name, 30), hit ? "hit " : "MISS", detail);
+    if (!hit) error($sformatf("case %s missed", name));
+  endfunction
+
+  // Block amplitude that brings the window to target once the oldest block
+  // leaves; a slot without a block counts as 0
+  function automatic void aim_window(int c, int target);
+    int total;
+    total = 0;
+    for (int p = 1; p < WINDOW; p++) total += weak_window[c][p];
+    signal[c].amplitude = target - total;
+    if (signal[c].amplitude > 1400 || signal[c].amplitude < -1400)
+      error($sformatf("cell %0d: block amplitude %0d would raise the block exponent", c, signal[c].amplitude));
+  endfunction
+
+  function automatic void clear_window(int c);
+    for (int p = 0; p < WINDOW; p++) weak_window[c][p] = 0;
+  endfunction
+
+  // One burst with blocks of the cells in blocks, then the given number of
+  // decided records of each cell from the steps that its start sets off
+  task automatic weak_burst(ref int burst, input bit [2:0] blocks, input int waits [CELLS]);
+    int     target [CELLS];
+    int     total;
+    longint stop;
+    bit     done;
+    total = 0;
+    for (int c = 0; c < CELLS; c++) begin
+      target[c] = sb.records[c] - sb.overruns[c] + waits[c];
+      total += waits[c];
+      for (int p = 0; p + 1 < WINDOW; p++) weak_window[c][p] = weak_window[c][p + 1];
+      weak_window[c][WINDOW - 1] = blocks[c] ? signal[c].amplitude : 0;
+    end
+    send_burst(burst, blocks);
+    burst++;
+    if (total == 0) begin
+      burst_gap();
+      return;
+    end
+    stop = cycle + (total + 1) * (STEP_READS + 200);
+    do begin
+      @(negedge clk);
+      done = 1;
+      for (int c = 0; c < CELLS; c++) begin
+        if (sb.records[c] - sb.overruns[c] < target[c]) done = 0;
+      end
+    end while (!done && cycle < stop);
+    if (!done) error($sformatf("decided records %0d %0d %0d, expected %0d %0d %0d", sb.records[0] - sb.overruns[0],
+                               sb.records[1] - sb.overruns[1], sb.records[2] - sb.overruns[2],
+                               target[0], target[1], target[2]));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Holds at the ends of the vote counter
+  // --------------------------------------------------------------------------
+
+  // The main path lies on the inner candidate of the first tracking grid on
+  // the side of the vote, and the spur on the outer candidate beyond it in
+  // timing and in frequency
+  function automatic void hold_signal(int c);
+    int side;
+    side = (c == 0) ? 1 : -1;
+    signal[c].timing          = 16'(int'(weak_cfg[c].tc0) + side * 384);
+    signal[c].frequency       = 16'(int'(weak_cfg[c].fc0) + side * 12288);
+    signal[c].spur_timing     = 16'(int'(weak_cfg[c].tc0) + side * 640);
+    signal[c].spur_frequency  = 16'(int'(weak_cfg[c].fc0) + side * 20480);
+    signal[c].hypothesis      = 2 + c;
+    signal[c].spur_hypothesis = 6 - c;
+    signal[c].noise           = 6;
+    signal[c].phase_start     = 16'(9000 * (c + 1));
+  endfunction
+
+  // Block k of the hold plan. The large block leaves the window at the weak
+  // step, which the spur of the last eight blocks then wins below THRESH.
+  // Cell 1 needs one vote more to reach 1, so its plan runs a burst later.
+  function automatic void hold_block(int c, int k);
+    int large_block;
+    large_block = (c == 0) ? 7 : 8;
+    signal[c].peak_element   = -1;
+    signal[c].spur_amplitude = (k > large_block && k <= large_block + 8) ? 40 : 0;
+    if (k <= 0)                     signal[c].amplitude = 200;
+    else if (k < large_block)       signal[c].amplitude = 100;
+    else if (k == large_block)      signal[c].amplitude = 400;
+    else if (k < large_block + 8)   signal[c].amplitude = 30;
+    else if (k == large_block + 8)  signal[c].amplitude = 0;
+    else                            signal[c].amplitude = 400;
+  endfunction
+
+  // One large element sets the block exponent to 4, so the older blocks of
+  // the window count for a sixteenth
+  function automatic void faded_block(int c, int amplitude);
+    signal[c].amplitude      = amplitude;
+    signal[c].spur_amplitude = 0;
+    signal[c].peak_element   = 100;
+    signal[c].peak_value     = 30000;
+  endfunction
+
+  // Cells 0 and 1 vote to 30 and to 1, hold on the spur and lock again.
+  // Cell 2, at THRESH 0, tracks blocks of zeros.
+  task automatic weak_hold_votes(ref int burst, input bit zero_cell);
+    int    waits [CELLS];
+    int    first;
+    int    held;
+    int    previous;
+    int    after;
+    int    column_t;
+    int    column_f;
+    bit    kept;
+    bit    outer;
+    string kinds;
+    for (int c = 0; c < 2; c++) begin
+      weak_cfg[c]        = default_set(c, 1);
+      weak_cfg[c].thresh = 16'd512;
+      hold_signal(c);
+      write_set(c, weak_cfg[c]);
+    end
+    if (zero_cell) begin
+      weak_cfg[2]            = default_set(2, 1);
+      weak_cfg[2].thresh     = 16'd0;
+      signal[2].amplitude    = 0;
+      signal[2].noise        = 0;
+      signal[2].peak_element = -1;
+      write_set(2, weak_cfg[2]);
+    end
+    commit_cells({zero_cell, 2'b11});
+    settle_sets();
+    first = sb.history.size();
+
+    // Eight bursts fill the window, and the ninth starts the search
+    for (int k = -7; k <= 18; k++) begin
+      for (int c = 0; c < 2; c++) hold_block(c, k);
+      if (k >= 17) faded_block(0, 0);
+      if (k >= 18) faded_block(1, 0);
+      waits[0] = (k >= 1);
+      waits[1] = (k >= 1);
+      waits[2] = zero_cell && k >= 1 && k <= 4;
+      if (k == 18) tail_first = sb.history.size();
+      weak_burst(burst, {zero_cell && k <= 3, 2'b11}, waits);
+    end
+
+    // Held record against the one before it, and a locked step after it
+    for (int c = 0; c < 2; c++) begin
+      kinds    = step_kinds(c, first);
+      held     = find_step(c, first, "HL");
+      previous = (held >= 0) ? previous_step(c, held) : -1;
+      after    = (held >= 0) ? find_step(c, held + 1, "SsHLw") : -1;
+      if (previous < 0 || after < 0) begin
+        weak_case($sformatf("hold at vote %0d (EC-1)", c == 0 ? 30 : 1), 0, {"steps ", kinds});
+        continue;
+      end
+      column_t = sb.history[held].winner % 4;
+      column_f = sb.history[held].winner / 4;
+      kept     = sb.history[held].record.tc == sb.history[previous].record.tc
+                 && sb.history[held].record.fc == sb.history[previous].record.fc
+                 && sb.history[held].record.vote == sb.history[previous].record.vote;
+      outer    = (column_t == (c == 0 ? 3 : 0)) && (column_f == 0 || column_f == 3);
+      weak_case($sformatf("hold at vote %0d (EC-1)", c == 0 ? 30 : 1),
+                step_kind(sb.history[held]) == "H" && sb.history[held].vote == (c == 0 ? 5'd30 : 5'd1)
+                && outer && kept && step_kind(sb.history[after]) == "S",
+                $sformatf("cell %0d steps %s, winner %0d, tc %04h fc %04h vote %0d kept, then %04h %04h %0d",
+                          c, kinds, sb.history[held].winner, sb.history[held].record.tc,
+                          sb.history[held].record.fc, sb.history[held].record.vote, sb.history[after].record.tc,
+                          sb.history[after].record.fc, sb.history[after].record.vote));
+    end
+
+    // Every step of cell 2 at metric 0 is locked
+    if (zero_cell) begin
+      int zeros = 0;
+      bit all_locked = 1;
+      for (int i = first; i < sb.history.size(); i++) begin
+        if (sb.history[i].record.cell_number != 2) continue;
+        if (!sb.history[i].record.lock) all_locked = 0;
+        if (sb.history[i].tracking && sb.history[i].record.metric == 0) zeros++;
+      end
+      weak_case("THRESH 0", all_locked && zeros >= 2,
+                $sformatf("cell 2 steps %s, %0d tracking steps at metric 0", step_kinds(2, first), zeros));
+    end
+  endtask
+
+  // Cell 0 holds, waits, loses lock and locks again in a search (EC-3); cell 1
+  // holds and loses lock
+  task automatic weak_hold_tail(ref int burst, input int idle);
+    int held;
+    int lost;
+    int locked;
+    clk_wait(idle);
+    faded_block(0, 20000);
+    faded_block(1, 0);
+    weak_burst(burst, 3'b011, '{1, 1, 0});
+    weak_burst(burst, 3'b011, '{1, 1, 0});
+
+    held   = find_step(0, tail_first, "H");
+    lost   = (held >= 0) ? find_step(0, held + 1, "SsHLw") : -1;
+    locked = (lost >= 0) ? find_step(0, lost + 1, "SsHLw") : -1;
+    weak_case("hold, idle, loss (EC-3)",
+              held >= 0 && lost >= 0 && locked >= 0 && step_kind(sb.history[lost]) == "L"
+              && step_kind(sb.history[locked]) == "s" && sb.history[lost].cycle - sb.history[held].cycle > idle,
+              $sformatf("cell 0 steps %s, %0d cycles from hold to loss", step_kinds(0, tail_first),
+                        (held >= 0 && lost >= 0) ? sb.history[lost].cycle - sb.history[held].cycle : 0));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Weak steps of three cells in turn
+  // --------------------------------------------------------------------------
+
+  // Without frequency search every frequency column is the same, so one block
+  // decides the timing winner and blocks of opposite sign cancel exactly
+  function automatic void plain_cell(int c, bit new_identity);
+    weak_cfg[c]        = default_set(c, 1);
+    weak_cfg[c].fh0    = 16'd0;
+    weak_cfg[c].fc0    = 16'd0;
+    weak_cfg[c].thresh = 16'd600;
+    if (new_identity) weak_cfg[c].nid = weak_cfg[c].nid ^ 10'd1;
+    signal[c].timing         = 16'(weak_cfg[c].tc0 + 384);
+    signal[c].frequency      = '0;
+    signal[c].hypothesis     = (c + 5) % HYPOTHESES;
+    signal[c].spur_amplitude = 0;
+    signal[c].peak_element   = -1;
+    signal[c].noise          = 6;
+    signal[c].phase_start    = 16'(7000 * (c + 1));
+    clear_window(c);
+  endfunction
+
+  // Burst whose blocks aim the windows of the steps that the next burst
+  // starts; targets are by place in the round robin. At THRESH 600 a window
+  // total of 250 gives a weak tracking step and 800 a locked one. A search
+  // at level 0 sees about two thirds of the total, so it is aimed at 1200.
+  // A block of up to 1400 keeps the block exponent at 0.
+  task automatic aimed_burst(ref int burst, input int order [CELLS], input int targets [CELLS],
+                             input int waits [CELLS], input bit [2:0] blocks = 3'b111);
+    int by_cell [CELLS];
+    for (int r = 0; r < CELLS; r++) begin
+      if (blocks[order[r]]) aim_window(order[r], targets[r]);
+      by_cell[order[r]] = waits[r];
+    end
+    weak_burst(burst, blocks, by_cell);
+  endtask
+
+  // Weak decisions followed back to back by the step of another cell, which
+  // was therefore prepared at the decision
+  function automatic void prepared_report(int first);
+    int     count [CELLS];
+    int     other_flag;
+    int     searching;
+    int     c;
+    int     q;
+    longint gap;
+    foreach (count[k]) count[k] = 0;
+    other_flag = 0;
+    searching  = 0;
+    for (int i = first; i + 1 < sb.history.size(); i++) begin
+      c   = sb.history[i].record.cell_number;
+      q   = sb.history[i + 1].record.cell_number;
+      gap = sb.history[i + 1].cycle - sb.history[i].cycle;
+      if (step_kind(sb.history[i]) != "H" && step_kind(sb.history[i]) != "L") continue;
+      if (q == c || sb.history[i + 1].record.overrun) continue;
+      if (gap < STEP_CYCLES || gap > STEP_CYCLES + 24) continue;
+      count[c]++;
+      if (sb.history[i + 1].weak_flag != sb.history[i].weak_flag) other_flag++;
+      if (!sb.history[i + 1].tracking) searching++;
+      $display("  cell %0d %c with cell %0d prepared, %0s, flag %0d", c, step_kind(sb.history[i]), q,
+               sb.history[i + 1].tracking ? "tracking" : "searching", sb.history[i + 1].weak_flag);
+    end
+    weak_case("interleaved weak steps (EC-6)",
+              count[0] > 0 && count[1] > 0 && count[2] > 0 && other_flag > 0 && searching > 0,
+              $sformatf("cells 0 1 2 with a prepared cell %0d %0d %0d times, %0d with the other flag, %0d searching",
+                        count[0], count[1], count[2], other_flag, searching));
+  endfunction
+
+  // Three cells take turns. The cells are named A, B and C in the order of
+  // their first search, and each line aims the windows of the steps that
+  // the next line's burst starts, given in the comment. The search of B
+  // after its loss of lock is awaited too, so that it follows the weak step
+  // before it back to back.
+  task automatic weak_interleave(ref int burst);
+    int    order [CELLS];
+    int    first;
+    int    reset_mark;
+    int    held;
+    string kinds [CELLS];
+    for (int c = 0; c < CELLS; c++) begin
+      plain_cell(c, 1);
+      write_set(c, weak_cfg[c]);
+    end
+    commit_cells(3'b111);
+    clk_wait(APPLY_LIMIT + 100);
+    sb.settle(cycle);
+
+    // New identities empty the window, and eight bursts fill it
+    for (int k = 0; k < WINDOW; k++) begin
+      for (int c = 0; c < CELLS; c++) signal[c].amplitude = 150;
+      weak_burst(burst, 3'b111, '{0, 0, 0});
+    end
+    // A lone beat starts the ninth burst and the searches, whose order names
+    // the cells before their blocks follow in the same burst
+    first = sb.history.size();
+    fft_beat(fft_user(0, 1, burst), $urandom(), 1'b1);
+    wait_total(sb.total_records + CELLS, (CELLS + 1) * STEP_READS);
+    for (int r = 0; r < CELLS; r++) order[r] = sb.history[first + r].record.cell_number;
+    aimed_burst(burst, order, '{ 250,  800,  250}, '{0, 0, 0});
+    aimed_burst(burst, order, '{ 800,  250,  800}, '{1, 1, 1});   // H S H
+    aimed_burst(burst, order, '{ 250,  250,  250}, '{1, 1, 1});   // S H S
+    aimed_burst(burst, order, '{ 250,  250,  250}, '{1, 2, 1});   // H L H w
+    aimed_burst(burst, order, '{1200, 1200, 1200}, '{1, 2, 1});   // L w L w
+    aimed_burst(burst, order, '{ 250,  250,  800}, '{1, 1, 1});   // searches
+    aimed_burst(burst, order, '{ 250,  250,  250}, '{1, 1, 1}, 3'(1 << order[0]));   // H H S
+    for (int r = 0; r < CELLS; r++) kinds[r] = step_kinds(order[r], first);
+    weak_case("weak, strong, weak", kinds[0].substr(0, 3) == "sHSH",
+              $sformatf("cell %0d steps %s", order[0], kinds[0]));
+    weak_case("strong, weak, weak", kinds[1].substr(0, 3) == "sSHL" && kinds[2].substr(0, 4) == "sHSHL",
+              $sformatf("cell %0d steps %s, cell %0d steps %s", order[1], kinds[1], order[2], kinds[2]));
+    weak_case("search step below THRESH", find_step(order[1], first, "w") >= 0,
+              $sformatf("cell %0d steps %s", order[1], kinds[1]));
+    prepared_report(first);
+
+    // Status of held cells: lock 0 and tracking 1
+    clk_wait(500);
+    for (int c = 0; c < CELLS; c++) read_status(c);
+
+    // Ring reset alone. Only A has a block in the last burst, so the next
+    // burst starts its step alone, and the one after abandons it.
+    reset_mark = sb.history.size();
+    reset_ring(250.0);
+    ring_wait(10);
+    aimed_burst(burst, order, '{ 250,  250,  250}, '{0, 0, 0});   // A, abandoned
+    aimed_burst(burst, order, '{ 250,  250,  250}, '{1, 1, 1});   // L L H
+    weak_case("weak, overrun, weak", has_kinds(step_kinds(order[0], first), "HOL"),
+              $sformatf("cell %0d steps %s", order[0], step_kinds(order[0], first)));
+    held = find_step(order[1], reset_mark, "HL");
+    weak_case("ring reset with the flag set", held >= 0 && step_kind(sb.history[held]) == "L",
+              $sformatf("cell %0d steps %s after the ring reset", order[1], step_kinds(order[1], reset_mark)));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Hold, idle cycles, loss of lock
+  // --------------------------------------------------------------------------
+
+  // Cell c searches and holds. With a set applied while it holds, it searches
+  // and holds once more. Then it waits idle cycles without a step of any
+  // cell, loses lock and locks again in a search.
+  task automatic weak_idle_case(ref int burst, input int c, input int idle, input bit with_set);
+    int       first;
+    int       set_mark;
+    int       held;
+    int       lost;
+    int       locked;
+    bit       flagged;
+    int       waits [CELLS];
+    bit [2:0] blocks;
+    blocks = 3'(1 << c);
+    foreach (waits[k]) waits[k] = 0;
+    clear_window(c);
+    for (int k = 0; k < WINDOW; k++) begin
+      signal[c].amplitude = 150;
+      weak_burst(burst, blocks, waits);
+    end
+    first    = sb.history.size();
+    waits[c] = 1;
+    aim_window(c, 250);
+    weak_burst(burst, blocks, waits);
+    aim_window(c, with_set ? 1200 : 250);
+    weak_burst(burst, blocks, waits);
+    if (with_set) begin
+      flagged  = sb.state[c].weak_flag;
+      set_mark = sb.history.size();
+      write_set(c, weak_cfg[c]);
+      commit_cells(blocks);
+      settle_sets();
+      aim_window(c, 250);
+      weak_burst(burst, blocks, waits);
+      aim_window(c, 250);
+      weak_burst(burst, blocks, waits);
+      held = find_step(c, set_mark, "HL");
+      weak_case("set applied with the flag set", flagged && held >= 0 && step_kind(sb.history[held]) == "H",
+                $sformatf("cell %0d steps %s after the set", c, step_kinds(c, set_mark)));
+    end
+    clk_wait(idle);
+    aim_window(c, 1200);
+    weak_burst(burst, blocks, waits);
+    aim_window(c, 250);
+    weak_burst(burst, blocks, waits);
+
+    held   = find_step(c, with_set ? set_mark : first, "H");
+    lost   = (held >= 0) ? find_step(c, held + 1, "SsHLw") : -1;
+    locked = (lost >= 0) ? find_step(c, lost + 1, "SsHLw") : -1;
+    weak_case("hold, idle, loss (EC-3)", step_kinds(c, first).substr(0, 1) == "sH" && lost >= 0 && locked >= 0
+              && step_kind(sb.history[lost]) == "L" && step_kind(sb.history[locked]) == "s"
+              && sb.history[lost].cycle - sb.history[held].cycle > idle,
+              $sformatf("cell %0d steps %s, %0d cycles from hold to loss", c, step_kinds(c, first),
+                        (held >= 0 && lost >= 0) ? sb.history[lost].cycle - sb.history[held].cycle : 0));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Summary
+  // --------------------------------------------------------------------------
+
+  function automatic void weak_summary();
+    int    count [string];
+    string kinds;
+    string names [] = '{"hold", "loss after a hold", "locked step after a hold", "overrun between weak steps",
+                        "search step below THRESH", "tracking step at metric 0"};
+    foreach (names[k]) count[names[k]] = 0;
+    for (int c = 0; c < CELLS; c++) begin
+      kinds = step_kinds(c, 0);
+      for (int i = 0; i < kinds.len(); i++) begin
+        if (kinds[i] == "H") count["hold"]++;
+        if (kinds[i] == "L") count["loss after a hold"]++;
+        if (kinds[i] == "w") count["search step below THRESH"]++;
+        if (i > 0 && kinds[i - 1] == "H" && kinds[i] == "S") count["locked step after a hold"]++;
+        if (i > 1 && kinds.substr(i - 2, i) == "HOL") count["overrun between weak steps"]++;
+      end
+    end
+    foreach (sb.history[i]) begin
+      if (sb.history[i].tracking && sb.history[i].record.lock && sb.history[i].record.metric == 0
+          && !sb.history[i].record.overrun)
+        count["tracking step at metric 0"]++;
+    end
+    foreach (names[k]) begin
+      $display("cover %s %0d", padded(names[k], 28), count[names[k]]);
+      if (count[names[k]] == 0) error($sformatf("no %s", names[k]));
+    end
+    $display("cases hit %0d of %0d", cases_hit, cases_run);
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Runs
+  // --------------------------------------------------------------------------
+
+  task automatic test_weak();
+    int    burst = 300;
+    int    reset_mark;
+    int    held;
+    string flags;
+    weak_hold_votes(burst, 1);
+    weak_hold_tail(burst, 20000);
+    weak_interleave(burst);
+
+    // clk reset alone while a cell holds, then the idle case with an odd count
+    flags      = $sformatf("%0d %0d %0d", sb.state[0].weak_flag, sb.state[1].weak_flag, sb.state[2].weak_flag);
+    reset_mark = sb.history.size();
+    reset_clk(300.0);
+    stream_abort = 0;
+    settle_sets();
+    plain_cell(2, 0);
+    write_set(2, weak_cfg[2]);
+    commit_cells(3'b100);
+    settle_sets();
+    weak_idle_case(burst, 2, 20001, 1);
+    held = find_step(2, reset_mark, "HL");
+    weak_case("clk reset with the flag set", flags != "0 0 0" && held >= 0 && step_kind(sb.history[held]) == "H",
+              $sformatf("weak flags %s at the reset, cell 2 steps %s after it", flags, step_kinds(2, reset_mark)));
+    weak_summary();
+  endtask
+
+  // EC-1 alone, for a netlist
+  task automatic test_weak_hold();
+    int burst = 300;
+    weak_hold_votes(burst, 0);
+  endtask
+
+  // EC-3 alone, for a netlist
+  task automatic test_weak_idle();
+    int burst = 300;
+    plain_cell(0, 0);
+    write_set(0, weak_cfg[0]);
+    commit_cells(3'b001);
+    settle_sets();
+    weak_idle_case(burst, 0, 20001, 0);
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -1423,6 +1956,7 @@
       "tracking": cycle_limit = 700000;
       "resets":   cycle_limit = 700000;
       "winners":  cycle_limit = 1000000;
+      "weak":     cycle_limit = 1500000;
       default:    cycle_limit = 400000;
     endcase
     // Reset twice: a synchronized reset that starts low from a random state has no
@@ -1443,6 +1977,9 @@
       "tracking":  test_tracking();
       "winners":   test_winners();
       "xcheck":    test_xcheck();
+      "weak":      test_weak();
+      "weak_hold": test_weak_hold();
+      "weak_idle": test_weak_idle();
       default:     error($sformatf("unknown test %s", test_name));
     endcase
     clk_wait(100);
