deliberate test bug: FRAME_COUNT sticks at 65535 instead of wrapping, which the bench's frame count checks must find
--- a/build/eco/src/rtl/frame_ctrl.sv
+++ b/build/eco/src/rtl/frame_ctrl.sv
@@ -1,3 +1,5 @@
+// Bad input for the bench: frame_ctrl with FRAME_COUNT saturating at 65535 instead of wrapping to 0, so the
+// frame count checks must fail.
 // Frame control: frame strobe pass-through, frame and activation counts, activation timing,
 // report register and report chain. The activation is decided in the cycle before its edge, from the
 // pending state and from the fold phase, and goes straight to the clock gates of the banks
@@ -140,7 +142,7 @@
     if (rst) begin
       frame_count <= 16'd0;
     end else if (frm_out) begin
-      frame_count <= frame_count + 16'd1;
+      frame_count <= (frame_count == 16'hFFFF) ? 16'hFFFF : frame_count + 16'd1;
     end
   end
 
