deliberate test bug: FRAME_COUNT takes each strobe one edge late, which the bench's frame count checks must find
--- a/build/eco/src/rtl/frame_ctrl.sv
+++ b/build/eco/src/rtl/frame_ctrl.sv
@@ -1,3 +1,5 @@
+// Bad input for the bench: frame_ctrl with FRAME_COUNT taking each strobe one edge late, from a second
+// strobe register, so the frame count checks must fail.
 // Frame control: frame strobe pass-through, frame and activation counts, activation timing,
 // report register and report chain. The activation is decided in the cycle before its edge, from the
 // pending state and from the fold phase, and goes straight to the clock gates of the banks
@@ -55,6 +57,7 @@
   logic [15:0] in_data;
 
   logic        leaving;
+  logic        frm_late;
   logic [3:0]  word;
   logic [15:0] report [12];
   logic [15:0] own_data;
@@ -63,6 +66,7 @@
   // Strobe and chain input registers, no reset
   always_ff @(posedge clk) begin
     frm_out <= frm_in;
+    frm_late <= frm_out;
     in_valid <= rpt_in_valid;
     in_first <= rpt_in_first;
     in_pos <= rpt_in_pos;
@@ -114,7 +118,7 @@
   // Root gate enables
   // Each is a few registers deep and opens from the strobe on, a superset of the frame count, the
   // activation and the report overrun, because it crosses the die to a gate whose clock arrives early.
-  assign report_open = frm_out || pending || leaving;
+  assign report_open = frm_out || frm_late || pending || leaving;
   assign overrun_open = ((frm_out && act_en_seen) || pending) && leaving;
 
   always_ff @(posedge report_clk) begin
@@ -139,7 +143,7 @@
   always_ff @(posedge report_clk) begin
     if (rst) begin
       frame_count <= 16'd0;
-    end else if (frm_out) begin
+    end else if (frm_late) begin
       frame_count <= frame_count + 16'd1;
     end
   end
