diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -51,7 +51,7 @@
 
   always_comb begin
     case (haddr[11:8])
-      4'h0: compute_hit = (haddr[7:2] >= 6'h04) && (haddr[7:2] <= 6'h09);
+      4'h0: compute_hit = (haddr[7:2] >= 6'h04) && (haddr[7:2] <= 6'h0A);
       4'h1, 4'h2, 4'h3: compute_hit = ({28'b0, haddr[6:3]} < TAPS);
       4'h4: compute_hit = (haddr[7:2] < 6'd12);
       default: compute_hit = 1'b0;
diff -ru a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -39,6 +39,7 @@
   input  wire        act_pending,
   input  wire [15:0] act_count,
   input  wire [15:0] report_tag,
+  input  wire [15:0] frame_count,
 
   // read back
   input  wire [4*TAPS*20-1:0] shadow_bus,
@@ -190,6 +191,7 @@
           8'h1C: read_value = {26'd0, act_delay};
           8'h20: read_value = {28'd0, chain_pos};
           8'h24: read_value = {16'd0, report_tag};
+          8'h28: read_value = {16'd0, frame_count};
           default: read_value = 32'd0;
         endcase
       end
diff -ru a/rtl/frame_ctrl.sv b/rtl/frame_ctrl.sv
--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -1,9 +1,9 @@
-// Frame control: frame strobe pass-through, activation timing, activation count, report
-// register and report chain. The activation is decided in the cycle before its edge, from the
+// Frame control: frame strobe pass-through, frame and activation counts, activation timing,
+// report register and report chain. The activation is decided in the cycle before its edge, from the
 // pending state and from the fold phase, and goes straight to the clock gates of the banks
 // together with the staging enable.
 // Upstream words are forwarded through two registers without reset, and own words fill the
-// cycles in which no upstream word was sampled. The report register, tag, count and the sending
+// cycles in which no upstream word was sampled. The report register, tag, both counts and the sending
 // state run on report_clk, whose root gate is open while report_open is high.
 `default_nettype none
 
@@ -35,6 +35,7 @@
   output wire         report_open,
   output wire         overrun_open,
   output logic [15:0] act_count,
+  output logic [15:0] frame_count,
   output logic [15:0] report_tag,
   output wire [12*16-1:0] report_bus,
   output wire         rpt_overrun
@@ -111,9 +112,9 @@
   assign stage = activate && !leaving;
 
   // Root gate enables
-  // Each is a few registers deep and opens from the strobe on, a superset of the activation and the
-  // report overrun, because it crosses the die to a gate whose clock arrives early.
-  assign report_open = (frm_out && act_en_seen) || pending || leaving;
+  // Each is a few registers deep and opens from the strobe on, a superset of the frame count, the
+  // activation and the report overrun, because it crosses the die to a gate whose clock arrives early.
+  assign report_open = frm_out || pending || leaving;
   assign overrun_open = ((frm_out && act_en_seen) || pending) && leaving;
 
   always_ff @(posedge report_clk) begin
@@ -134,6 +135,15 @@
     end
   end
 
+  // Frame count, one for each edge that samples the strobe, whatever ACT_EN is
+  always_ff @(posedge report_clk) begin
+    if (rst) begin
+      frame_count <= 16'd0;
+    end else if (frm_out) begin
+      frame_count <= frame_count + 16'd1;
+    end
+  end
+
   for (genvar i = 0; i < 12; i++) begin : g_report
     assign report_bus[i*16 +: 16] = report[i];
   end
diff -ru a/rtl/glendive.sv b/rtl/glendive.sv
--- a/rtl/glendive.sv
+++ b/rtl/glendive.sv
@@ -130,6 +130,7 @@
   logic        act_pending;
   logic [15:0] act_count;
   logic [15:0] report_tag;
+  logic [15:0] frame_count;
   logic [4*TAPS*20-1:0] shadow_bus;
   logic [4*TAPS*12-1:0] staged_bus;
   logic [4*TAPS*12-1:0] active_bus;
@@ -206,6 +207,7 @@
     .act_pending  (act_pending),
     .act_count    (act_count),
     .report_tag   (report_tag),
+    .frame_count  (frame_count),
     .shadow_bus   (shadow_bus),
     .staged_bus   (staged_bus),
     .active_bus   (active_bus),
@@ -539,6 +541,7 @@
     .overrun_open  (overrun_open),
     .act_count     (act_count),
     .report_tag    (report_tag),
+    .frame_count   (frame_count),
     .report_bus    (report_bus),
     .rpt_overrun   (rpt_overrun)
   );
