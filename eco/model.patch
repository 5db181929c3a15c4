--- a/model/sync_refiner_model_pkg.sv
+++ b/model/sync_refiner_model_pkg.sv
@@ -567,6 +567,7 @@
     bit [4:0]  vote;
     bit        lock;
     bit        overrun;
+    bit        weak_flag;
 
     function new();
       tc       = '0;
@@ -576,6 +577,7 @@
       vote     = 5'd16;
       lock     = 0;
       overrun  = 0;
+      weak_flag = 0;
     endfunction
 
     function cell_state copy();
@@ -587,16 +589,18 @@
       other.vote     = vote;
       other.lock     = lock;
       other.overrun  = overrun;
+      other.weak_flag = weak_flag;
       return other;
     endfunction
 
-    // Applying a set
+    // Applying a set, and loss of lock
     function void restart(cell_config cfg);
       tc       = cfg.tc0;
       fc       = cfg.fc0;
       level    = 0;
       tracking = 0;
       vote     = 5'd16;
+      weak_flag = 0;
     endfunction
   endclass
 
@@ -779,6 +783,7 @@
     int        full;
     bit [15:0] reported;
     bit        locked;
+    bit        hold;
     int        finest;
     bit [15:0] half_t;
     bit [15:0] half_f;
@@ -789,6 +794,7 @@
     full     = outcome.metric[n];
     reported = 16'(full >> 8);
     locked   = (reported >= cfg.thresh);
+    hold     = !locked && st.tracking && !st.weak_flag;
     finest   = cfg.finest_level();
     column_t = n % 4;
     column_f = n / 4;
@@ -800,8 +806,9 @@
     r.level      = 3'(st.level);
     r.hypothesis = 3'(outcome.hypothesis[n]);
 
+    // The first tracking step below THRESH keeps the whole state
     if (!locked) begin
-      st.restart(cfg);
+      if (!hold) st.restart(cfg);
     end else if (!st.tracking) begin
       st.tc    = candidate_timing(st, cfg, n);
       st.fc    = candidate_frequency(st, cfg, n);
@@ -827,6 +834,7 @@
     end
     st.lock    = locked;
     st.overrun = 0;
+    st.weak_flag = hold;
 
     r.tc       = st.tc;
     r.fc       = st.fc;
