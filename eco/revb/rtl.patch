--- a/rtl/rpt_write_port.sv
+++ b/rtl/rpt_write_port.sv
@@ -28,9 +28,9 @@
 
   localparam int CREDIT_BITS = $clog2(CREDIT_POOL + 1);
 
-  // Revision A grants on one credit. Revision B raises this to two, so the
-  // comparison is kept apart from the arbiter for a metal-only change.
-  localparam int GRANT_CREDITS = 1;
+  // Revision B grants only while two credits remain, keeping one for the
+  // fabric's flush writes
+  localparam int GRANT_CREDITS = 2;
 
   logic                   wr_valid_q;
   logic [1:0]             wr_mask_q;
--- a/rtl/rpt_prefix.sv
+++ b/rtl/rpt_prefix.sv
@@ -144,7 +144,7 @@
     end
   end
 
-  // revision A reports no near-wrap count
-  assign near_wrap = 1'b0;
+  // flag a count read with bit 31 set
+  assign near_wrap = count_stage.valid && (first_count[INDEX_BITS-1] || second_count[INDEX_BITS-1]);
 
 endmodule
