--- a/rtl/decision_unit.sv
+++ b/rtl/decision_unit.sv
@@ -187,6 +187,7 @@
   logic [4:0]  cell_vote     [3];
   logic [2:0]  cell_lock;
   logic [2:0]  cell_overrun;
+  logic [2:0]  cell_weak;
   logic [2:0]  fresh;
   logic [1:0]  generation    [3];
 
@@ -305,6 +306,7 @@
   logic [15:0] prep_fh;
   logic [2:0]  prep_level;
   logic        prep_tracking;
+  logic        prep_weak;
   logic [4:0]  prep_vote;
 
   always_comb begin
@@ -317,6 +319,7 @@
         prep_fh       = cell_fh[0];
         prep_level    = cell_level[0];
         prep_tracking = cell_tracking[0];
+        prep_weak     = cell_weak[0];
         prep_vote     = cell_vote[0];
       end
       2'd1 : begin
@@ -327,6 +330,7 @@
         prep_fh       = cell_fh[1];
         prep_level    = cell_level[1];
         prep_tracking = cell_tracking[1];
+        prep_weak     = cell_weak[1];
         prep_vote     = cell_vote[1];
       end
       default : begin
@@ -337,6 +341,7 @@
         prep_fh       = cell_fh[2];
         prep_level    = cell_level[2];
         prep_tracking = cell_tracking[2];
+        prep_weak     = cell_weak[2];
         prep_vote     = cell_vote[2];
       end
     endcase
@@ -362,6 +367,7 @@
 
   logic [2:0]  step_level;
   logic        step_tracking;
+  logic        step_weak;
   logic [4:0]  step_vote;
   logic        step_clk;
 
@@ -383,6 +389,7 @@
       dmrs_offset   <= 2'd0;
       step_level    <= 3'd0;
       step_tracking <= 1'b0;
+      step_weak     <= 1'b0;
       step_vote     <= VOTE_CENTRE;
     end else begin
       centre_tc     <= prep_tc;
@@ -394,6 +401,7 @@
       dmrs_offset   <= prep_set.nid[1:0];
       step_level    <= prep_level;
       step_tracking <= prep_tracking;
+      step_weak     <= prep_weak;
       step_vote     <= prep_vote;
     end
   end
@@ -559,6 +567,13 @@
     judge_metric     <= best.metric[23:8];
   end
 
+  // The first tracking step below THRESH holds the cell, and a second one
+  // in a row is loss of lock. The step's own copy of the cell's weak flag
+  // keeps the run cell's select off this path.
+  logic weak_hold;
+
+  assign weak_hold = !judge_lock && step_tracking && !step_weak;
+
   logic [15:0] next_tc;
   logic [15:0] next_fc;
   logic [15:0] next_th;
@@ -575,7 +590,9 @@
     next_level    = step_level;
     next_tracking = step_tracking;
     next_vote     = step_vote;
-    if (!judge_lock) begin
+    if (weak_hold) begin
+      next_tracking = 1'b1;
+    end else if (!judge_lock) begin
       next_tc       = run_set.tc0;
       next_fc       = run_set.fc0;
       next_th       = run_set.th0;
@@ -755,6 +772,7 @@
     logic [2:0]  level;
     logic [4:0]  vote;
     logic        tracking;
+    logic        weak_flag;
 
     assign judged = judge_valid && run_cell == 2'(c);
 
@@ -802,6 +820,20 @@
 
     assign cell_tracking[c] = tracking;
 
+    // Set by a weak tracking step while clear, cleared by the cell's other
+    // decisions and by a set applied to it; an overrun leaves it
+    always_ff @(posedge position_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        weak_flag <= 1'b0;
+      end else if (apply_cell[c]) begin
+        weak_flag <= 1'b0;
+      end else begin
+        weak_flag <= weak_hold;
+      end
+    end
+
+    assign cell_weak[c] = weak_flag;
+
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         cell_lock[c]    <= 1'b0;
@@ -886,6 +918,8 @@
     if (rst_n) begin
       assert (!(judge_valid && abandon))
         else $error("decision and overrun record in one cycle");
+      assert (!judge_valid || step_weak == cell_weak[run_cell])
+        else $error("step copy of the weak flag differs from the run cell's flag at a decision");
     end
   end
 
