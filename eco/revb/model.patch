--- a/model/rpt_model.sv
+++ b/model/rpt_model.sv
@@ -9,6 +9,9 @@
   localparam int MODEL_GROUPS = 64;
   localparam int MODEL_POOL = 12;
 
+  // Revision B grants only while two credits remain, so one credit stays with the fabric
+  localparam int MODEL_RESERVE = 1;
+
   // record opcodes
   localparam bit [3:0] NOP = 4'h0;
   localparam bit [3:0] PREFIX_WRITE = 4'h1;
@@ -128,7 +131,7 @@
     int unknown_uses;
 
     function new();
-      near_wrap_enabled = 0;
+      near_wrap_enabled = 1;
       beat_count = 0;
       unknown_uses = 0;
       forget_tables();
@@ -221,6 +224,8 @@
           count_known = counter_known[s][b];
           if (near_wrap_enabled && count_known && count[31])
             near_wrap = 1;
+          if (near_wrap_enabled && !count_known)
+            unknown_uses++;
           counters[s][b] = total;
           counter_known[s][b] = known;
           total += count;
