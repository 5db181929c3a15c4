--- a/rtl/decision_unit.sv
+++ b/rtl/decision_unit.sv
@@ -506,7 +506,7 @@
       pass_last   <= 1'b0;
       best_last   <= 1'b0;
     end else begin
-      pass_valid <= take && !overrun;
+      pass_valid <= take;
       pass_first <= result_pass == '0;
       pass_last  <= take_last;
       if (start_step || (overrun && run_live)) begin
@@ -573,7 +573,7 @@
     if (!rst_n) begin
       judge_valid <= 1'b0;
     end else begin
-      judge_valid <= best_last && !overrun;
+      judge_valid <= best_last;
     end
   end
 
@@ -647,9 +647,9 @@
   // Overrun
   // --------------------------------------------------------------------------
 
-  // A running step is abandoned and the prepared one is dropped unreported,
-  // because it has not started yet. A prepared step with nothing running
-  // counts as started and is reported.
+  // Only a step that has begun to read is abandoned and reported. A
+  // prepared step is dropped unreported and prepared again, and a burst
+  // after the last read leaves the finishing step's record as it was.
   logic       abandon;
   logic [1:0] abandon_cell;
   logic       abandon_lock;
@@ -660,7 +660,9 @@
   logic        abandon_tracking;
   logic [4:0]  abandon_vote;
 
-  assign abandon      = overrun && (run_live || (!run_finishing && prep_live));
+  // The cell and lock selects stay as in release 2.0, whose gates the metal
+  // fix keeps. With abandon limited to a reading step they pick the run cell.
+  assign abandon      = overrun && run_live;
   assign abandon_cell = run_live ? run_cell : prep_cell;
   assign abandon_lock = run_live ? (run_set.thresh == 16'd0) : (prep_set.thresh == 16'd0);
 
@@ -768,13 +770,16 @@
   end
 
   // Marks a next step that was prepared before the running one ended and
-  // was neither dropped nor cancelled, for the lanes' turnaround check
+  // was neither dropped nor cancelled, for the lanes' turnaround check. An
+  // abandoned step clears it, because its lanes end without a turnaround.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       step_queued <= 1'b0;
+    end else if (overrun && (run_live || prep_live)) begin
+      step_queued <= 1'b0;
     end else if (run_live && issue_valid && issue_step_last) begin
       step_queued <= prep_live;
-    end else if (cancel_prepared || (overrun && prep_live)) begin
+    end else if (cancel_prepared) begin
       step_queued <= 1'b0;
     end
   end
@@ -878,8 +883,7 @@
         if (fresh_pulse[c]) begin
           fresh[c] <= 1'b1;
         end else if (apply_cell[c]
-                  || (start_step && prep_cell == 2'(c))
-                  || (abandon && !run_live && abandon_cell == 2'(c))) begin
+                  || (start_step && prep_cell == 2'(c))) begin
           fresh[c] <= 1'b0;
         end
       end
