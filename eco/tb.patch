diff -ru a/tb/README b/tb/README
--- a/tb/README
+++ b/tb/README
@@ -50,3 +50,33 @@
 take a symbol on every edge whatever rx_valid is, and the idle run then ends with BENCH FAIL, first on
 "sym_valid 1 after edge 51, expected 0 from the accepted symbols" (ASAP7 build, run as for overrun_limit above with
 rx_stage.sv in place of core_regs.sv).
+
+The frame_count checks run at the end of the counters run, since the sign-off allows twelve runs, and alone with
++test=frame_count. They check FRAME_COUNT. Single-cycle strobes are counted at the chip's spacing of 64 cycles with
+the bus idle, closer together, and with ACT_EN high among activations, a pending activation and a dropped report.
+Strobes held high for 1 to 300 cycles count one per cycle, with ACT_EN low and high. The specification places a
+read's sampling edge only within its transfer, so each read at a strobe starts at a fixed clk phase and the strobe is
+swept across it. STATUS reads from the same phase find the sampling edge, because ACT_COUNT also changes one edge
+after a strobe with ACT_DELAY at 0, and each FRAME_COUNT read must then return the old count when it samples at
+f + 1 and the new one at f + 2. Single and held strobes around the release of rst_n are counted from edge r + 2, or
+from r with test_mode high. A reset among strobes clears the count and reads answer ERROR until BRIDGE.READY, while
+hresetn alone leaves it. A strobe held for 65,535 cycles takes the count to its top and the next one wraps it to 0.
+They take about 74,000 clk edges, about a second on either level. The compute monitor keeps the count as the
+specification defines it, and the reset-value checks of the other runs compare FRAME_COUNT with that count, since
+random traffic carries strobes.
+
+Each patch in tests/cases/bad/eco/ plants a fault in frame_ctrl.sv of the ECO sources, and the frame_count checks must
+end with BENCH FAIL on it. It is built as above from the ECO configuration's bench:
+
+    make eco-src
+    signoff run signoff/glendive_asap7_eco.toml --only bench --out build/bench_eco_a7
+    mkdir -p build/bad/eco
+    patch -s -o - build/eco/src/rtl/frame_ctrl.sv tests/cases/bad/eco/frame_count_late.patch \
+        > build/bad/eco/frame_ctrl.sv
+    sed -e 's#/build/eco/src/rtl/frame_ctrl.sv#/build/bad/eco/frame_ctrl.sv#' -e 's#bench/obj #bench/obj_bad #' \
+        build/bench_eco_a7/bench/build.log.cmd | sh
+    make -s -C build/bench_eco_a7/bench/obj_bad -f Vbench.mk -j 4
+    build/bench_eco_a7/bench/obj_bad/bench +test=frame_count +period_ns=1
+
+The late fault counts each strobe one edge late. It fails the reads that sample at f + 2 and the strobes at r + 1,
+with test_mode high at r - 1. The saturate fault fails the reads after the wrap.
diff -ru a/tb/glendive_tb.sv b/tb/glendive_tb.sv
--- a/tb/glendive_tb.sv
+++ b/tb/glendive_tb.sv
@@ -15,11 +15,13 @@
   localparam logic [11:0] A_ACT_DELAY = 12'h01C;
   localparam logic [11:0] A_CHAIN_POS = 12'h020;
   localparam logic [11:0] A_REPORT_TAG = 12'h024;
+  localparam logic [11:0] A_FRAME_COUNT = 12'h028;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0060;
 
   localparam int MAX_LINES = 65536;
   localparam int MAX_LIST = 16384;
   localparam int RING = 64;
+  localparam int FRAME_RING = 16384;
 
   // ports
   // initial values in the declarations, so that a random start makes no edge at time 0
@@ -185,6 +187,8 @@
   longint pending_out[$];
   int overruns, overruns_since_reset;
   int overruns_at[256];
+  logic [15:0] frames;
+  logic [15:0] frames_at[FRAME_RING];
   logic [35:0] last_sym;
 
   typedef struct {
@@ -256,6 +260,11 @@
     end
     overruns_at[c % 256] = overruns_since_reset;
 
+    // frame count, with the strobe sampled at c - 1 counted at c
+    if (in_reset(c)) frames = 0;
+    else if (prev[41]) frames = frames + 16'd1;
+    frames_at[c % FRAME_RING] = frames;
+
     if (sym_valid !== exp_sym)
       fail($sformatf("sym_valid %b after edge %0d, expected %b from the accepted symbols", sym_valid, c, exp_sym));
     if (in_reset(c)) begin
@@ -545,8 +554,8 @@
 
   // every compute register with its reset value
   task automatic compute_map(output logic [11:0] addrs[$], output logic [31:0] resets[$]);
-    addrs = {A_CTRL, A_STATUS, A_RX_OVERRUNS, A_ACT_DELAY, A_CHAIN_POS, A_REPORT_TAG};
-    resets = {CTRL_RESET, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
+    addrs = {A_CTRL, A_STATUS, A_RX_OVERRUNS, A_ACT_DELAY, A_CHAIN_POS, A_REPORT_TAG, A_FRAME_COUNT};
+    resets = {CTRL_RESET, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
     for (int bank = 1; bank <= 3; bank++)
       for (int b = 0; b < 2; b++)
         for (int t = 0; t < NTAPS; t++)
@@ -560,7 +569,25 @@
     end
   endtask
 
-  // reads every compute register back to back and compares with its reset value
+  // FRAME_COUNT as a read that samples it at edge s finds it
+  function automatic logic [15:0] frames_before(longint s);
+    return frames_at[(s - 1) % FRAME_RING];
+  endfunction
+
+  // FRAME_COUNT as a read that samples it at one edge of its transfer may find it. The ring keeps the count
+  // long enough for a read early in a burst of every register.
+  function automatic bit frames_read_ok(logic [31:0] d, xfer_t x);
+    if (clk_count - x.addr_edge >= FRAME_RING - 1) begin
+      fail($sformatf("FRAME_COUNT read after clk edge %0d checked too late", x.addr_edge));
+      return 0;
+    end
+    for (longint s = x.addr_edge + 1; s <= x.done_edge; s++)
+      if (d === 32'(frames_before(s))) return 1;
+    return 0;
+  endfunction
+
+  // Reads every compute register back to back and compares with its reset value. FRAME_COUNT is compared with
+  // the strobes counted since the reset instead, because random traffic may send strobes before the read.
   task automatic check_reset_values_do(input string what);
     logic [11:0] addrs[$];
     logic [31:0] resets[$];
@@ -569,9 +596,15 @@
     foreach (addrs[i]) beats.push_back(transfer(addrs[i], 0));
     ahb_go();
     foreach (addrs[i])
-      check(!beats[i].err && beats[i].rdata === resets[i],
-            $sformatf("%s: register %h reads %h ERROR %b, reset value %h", what, addrs[i], beats[i].rdata,
-                      beats[i].err, resets[i]));
+      if (addrs[i] == A_FRAME_COUNT)
+        check(!beats[i].err && frames_read_ok(beats[i].rdata, beats[i]),
+              $sformatf("%s: FRAME_COUNT reads %0d ERROR %b, counted %0d to %0d since the reset over the transfer",
+                        what, beats[i].rdata, beats[i].err, frames_before(beats[i].addr_edge + 1),
+                        frames_before(beats[i].done_edge)));
+      else
+        check(!beats[i].err && beats[i].rdata === resets[i],
+              $sformatf("%s: register %h reads %h ERROR %b, reset value %h", what, addrs[i], beats[i].rdata,
+                        beats[i].err, resets[i]));
   endtask
 
   // ---------------------------------------------------------------------------------------------
@@ -936,7 +969,7 @@
     S_AHB_LMS_RESET, S_AHB_LMS_WINDOW, S_AHB_STAGE_COLLISION, S_RESET_COMPUTE_FIRST, S_RESET_SWEEP,
     S_RESET_COMPUTE_CASE, S_FABRIC_SWEEP_AFTER, S_TEST_RESET_BOTH, S_LINE_RESET, S_MEET_CHAIN_POS, S_MEET_STICKY,
     S_MEET_CTRL, S_MEET_COEF_READ, S_PC_LIMITS, S_RESET_TEST_MODE, S_COUNT_OVERRUNS, S_COUNT_ACTIVATIONS,
-    S_TEST_IDLE
+    S_TEST_IDLE, S_FRAME_STROBES, S_FRAME_HELD, S_FRAME_READ_EDGE, S_FRAME_RESET, S_FRAME_WRAP
   } stage_t;
   stage_t stage;
   bit stage_go = 0;
@@ -980,6 +1013,11 @@
   `GLENDIVE_STAGE(S_COUNT_OVERRUNS, count_overruns)
   `GLENDIVE_STAGE(S_COUNT_ACTIVATIONS, count_activations)
   `GLENDIVE_STAGE(S_TEST_IDLE, test_idle)
+  `GLENDIVE_STAGE(S_FRAME_STROBES, frame_strobes)
+  `GLENDIVE_STAGE(S_FRAME_HELD, frame_held)
+  `GLENDIVE_STAGE(S_FRAME_READ_EDGE, frame_read_edge)
+  `GLENDIVE_STAGE(S_FRAME_RESET, frame_reset)
+  `GLENDIVE_STAGE(S_FRAME_WRAP, frame_wrap)
 
   // ---------------------------------------------------------------------------------------------
   // start-up with both resets from a random state
@@ -1025,6 +1063,7 @@
     last_acc = -100;
     overruns = 0;
     overruns_since_reset = 0;
+    frames = 0;
     last_sym = 0;
     read_data_phase = 0;
     last_rdata = 0;
@@ -1100,8 +1139,20 @@
       "counters": begin
         run_stage(S_COUNT_OVERRUNS);
         run_stage(S_COUNT_ACTIVATIONS);
+        run_stage(S_FRAME_STROBES);
+        run_stage(S_FRAME_HELD);
+        run_stage(S_FRAME_READ_EDGE);
+        run_stage(S_FRAME_RESET);
+        run_stage(S_FRAME_WRAP);
       end
       "idle": run_stage(S_TEST_IDLE);
+      "frame_count": begin
+        run_stage(S_FRAME_STROBES);
+        run_stage(S_FRAME_HELD);
+        run_stage(S_FRAME_READ_EDGE);
+        run_stage(S_FRAME_RESET);
+        run_stage(S_FRAME_WRAP);
+      end
       "case": begin
         string name;
         if (!$value$plusargs("case=%s", name)) name = "workload";
@@ -1128,7 +1179,8 @@
       "workload", "reset_fabric", "reset_both", "meet": limit = 50000;
       "activation", "chain": limit = 30000;
       "gaps": limit = 90000;
-      "counters": limit = 450000;
+      "counters": limit = 650000;
+      "frame_count": limit = 200000;
       "idle": limit = 30000;
       "extremes": limit = 110000;
       default: limit = 150000;
@@ -1289,8 +1341,8 @@
   task automatic ahb_read_only();
     logic [11:0] addrs[$];
     logic [31:0] exp[$];
-    addrs = {A_ID, A_BRIDGE, A_STATUS, A_RX_OVERRUNS, A_REPORT_TAG};
-    exp = {ID_VALUE, 32'd1, 32'd0, 32'd0, 32'd0};
+    addrs = {A_ID, A_BRIDGE, A_STATUS, A_RX_OVERRUNS, A_REPORT_TAG, A_FRAME_COUNT};
+    exp = {ID_VALUE, 32'd1, 32'd0, 32'd0, 32'd0, 32'(frames)};
     for (int bank = 2; bank <= 3; bank++)
       for (int w = 0; w < 64; w++)
         if (w_mapped(w)) begin
@@ -1316,7 +1368,7 @@
 
   task automatic ahb_errors();
     logic [31:0] ctrl_v = 32'h0000_3A53;
-    logic [11:0] unmapped[$] = {12'h008, 12'h00C, 12'h028, 12'h02C, 12'h040, 12'h0FC, 12'h430, 12'h434, 12'h4FC,
+    logic [11:0] unmapped[$] = {12'h008, 12'h00C, 12'h02C, 12'h040, 12'h0FC, 12'h430, 12'h434, 12'h4FC,
                                 12'h500, 12'h7FC, 12'h800, 12'hA5C, 12'hFFC};
     logic [11:0] misaligned[$] = {12'h001, 12'h002, 12'h003, 12'h011, 12'h012, 12'h013, 12'h102, 12'h301, 12'h403};
     wr_ok(A_CTRL, ctrl_v);
@@ -1423,7 +1475,8 @@
     #(rst_min_ns);
     rd_expect(A_BRIDGE, 0, "BRIDGE while the compute domain is in reset");
     beats = {transfer(A_CTRL, 0), transfer(A_CTRL, 1, 32'h7), transfer(shadow_addr(0), 0), transfer(A_ID, 0),
-             transfer(A_STATUS, 0), transfer(12'h008, 0), transfer(shadow_addr(2), 1, 32'h1)};
+             transfer(A_STATUS, 0), transfer(12'h008, 0), transfer(shadow_addr(2), 1, 32'h1),
+             transfer(A_FRAME_COUNT, 0)};
     ahb_go();
     foreach (beats[i])
       check(beats[i].err == (i != 3), $sformatf("compute domain in reset: access %0d to %h answered ERROR %b", i,
@@ -1610,9 +1663,10 @@
   // Writes to the other registers of the first page leave the sticky flags and RX_OVERRUNS alone, even with
   // data bits 0 and 1 set. Entered with RPT_OVERRUN set, CTRL at 0x64, ACT_DELAY 3 and CHAIN_POS 9.
   task automatic sticky_kept();
-    logic [11:0] addrs[7] = '{A_CTRL, A_ACT_DELAY, A_CHAIN_POS, A_RX_OVERRUNS, A_REPORT_TAG, A_ID, A_BRIDGE};
-    logic [31:0] values[7] = '{32'h0000_0067, 32'h0000_0023, 32'h0000_000B, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
-                               32'hFFFF_FFFF, 32'hFFFF_FFFF};
+    logic [11:0] addrs[8] = '{A_CTRL, A_ACT_DELAY, A_CHAIN_POS, A_RX_OVERRUNS, A_REPORT_TAG, A_FRAME_COUNT, A_ID,
+                              A_BRIDGE};
+    logic [31:0] values[8] = '{32'h0000_0067, 32'h0000_0023, 32'h0000_000B, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+                               32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
     logic [31:0] stored[3] = '{32'h0000_0067, 32'h0000_0023, 32'h0000_000B};
     int ovr0 = overruns;
 
@@ -2879,6 +2933,353 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // frame count
+
+  task automatic frames_expect(input logic [15:0] exp, input string what);
+    check(frames === exp, $sformatf("%s: frame count model at %0d, planned %0d", what, frames, exp));
+    rd_expect(A_FRAME_COUNT, 32'(exp), what);
+  endtask
+
+  // frm_in sampled high at the n edges from edge first on
+  task automatic hold_frm(input longint first, input int n);
+    @(negedge clk);
+    while (clk_count < first - 1) @(negedge clk);
+    check(clk_count == first - 1, $sformatf("strobe held from edge %0d driven late", first));
+    frm_in = 1;
+    repeat (n) @(negedge clk);
+    frm_in = 0;
+  endtask
+
+  // single-cycle strobes gap edges apart (at least 2)
+  task automatic strobe_train(input longint first, input int gap, input int n);
+    for (int i = 0; i < n; i++) strobe_at(first + longint'(gap) * i);
+  endtask
+
+  task automatic frame_strobes();
+    longint f, a;
+    int count;
+    compute_reset("frame count");
+    frames_expect(0, "FRAME_COUNT after a compute reset");
+
+    // Chip spacing with ACT_EN low. The bus is idle from 20 edges before the first strobe to the read after the
+    // last, so the register file's gate stays closed at every strobe.
+    f = clk_count + 20;
+    strobe_train(f, 64, 6);
+    repeat (20) @(negedge clk);
+    frames_expect(6, "FRAME_COUNT after six strobes 64 cycles apart with ACT_EN low");
+    rd_expect(A_STATUS, 32'd0, "STATUS after strobes with ACT_EN low");
+
+    // closer strobes
+    count = 6;
+    f = clk_count + 3;
+    for (int i = 0; i < 40; i++) begin
+      strobe_at(f);
+      count++;
+      f += i < 4 ? 2 : $urandom_range(2, 9);
+    end
+    repeat (4) @(negedge clk);
+    frames_expect(16'(count), "FRAME_COUNT after 40 strobes 2 to 9 cycles apart with ACT_EN low");
+
+    // chip spacing with ACT_EN high, each strobe activating
+    wr_ok(A_ACT_DELAY, 32'd3);
+    wr_ok(A_CHAIN_POS, 32'd6);
+    wr_ok(A_CTRL, 32'h64);
+    own_log.delete();
+    own_exp.delete();
+    f = clk_count + 3;
+    for (int i = 0; i < 4; i++) begin
+      strobe_at(f + 64 * i);
+      expect_report(f + 64 * i + 4, i + 2, 6);
+    end
+    wait_edge(f + 64 * 3 + 20);
+    count += 4;
+    frames_expect(16'(count), "FRAME_COUNT after four activations");
+    rd_expect(A_STATUS, 32'h0004_0000, "STATUS after four activations");
+
+    // strobes while an activation is pending, the last one at its edge
+    wr_ok(A_ACT_DELAY, 32'd40);
+    f = clk_count + 3;
+    a = f + 41;
+    strobe_at(f);
+    strobe_at(f + 2);
+    strobe_at(f + 9);
+    strobe_at(f + 25);
+    strobe_at(a);
+    expect_report(a, 6, 6);
+    wait_edge(a + 16);
+    count += 5;
+    frames_expect(16'(count), "FRAME_COUNT after strobes while an activation was pending");
+    rd_expect(A_STATUS, 32'h0005_0000, "STATUS after strobes while an activation was pending");
+
+    // an activation while a report leaves drops the report, and both counts go on
+    wr_ok(A_ACT_DELAY, 32'd0);
+    f = clk_count + 3;
+    strobe_at(f);
+    strobe_at(f + 4);
+    expect_report(f + 1, 7, 6);
+    wait_edge(f + 30);
+    count += 2;
+    frames_expect(16'(count), "FRAME_COUNT after a strobe while a report left");
+    rd_expect(A_STATUS, 32'h0007_0002, "STATUS after a strobe while a report left");
+    wr_ok(A_STATUS, 32'h2);
+    compare_own("activations among counted strobes");
+  endtask
+
+  task automatic frame_held();
+    int lengths[7] = '{1, 2, 3, 5, 16, 64, 255};
+    int count = 0;
+    logic [31:0] d;
+    bit e;
+    compute_reset("held strobes");
+    foreach (lengths[i]) begin
+      hold_frm(clk_count + 3, lengths[i]);
+      count += lengths[i];
+      repeat (4) @(negedge clk);
+      frames_expect(16'(count), $sformatf("FRAME_COUNT after a strobe held for %0d cycles", lengths[i]));
+    end
+
+    // a read while the count moves on every edge
+    fork
+      hold_frm(clk_count + 3, 300);
+      begin
+        repeat (100) @(negedge clk);
+        rd(A_FRAME_COUNT, d, e);
+        check(!e && frames_read_ok(d, beats[0]),
+              $sformatf("FRAME_COUNT reads %0d ERROR %b under a held strobe, %0d to %0d over the transfer", d, e,
+                        frames_before(beats[0].addr_edge + 1), frames_before(beats[0].done_edge)));
+      end
+    join
+    count += 300;
+    repeat (4) @(negedge clk);
+    frames_expect(16'(count), "FRAME_COUNT after a strobe held for 300 cycles and read meanwhile");
+
+    // held with ACT_EN high, activating on every other edge while reports leave or are dropped
+    wr_ok(A_ACT_DELAY, 32'd0);
+    wr_ok(A_CHAIN_POS, 32'd5);
+    wr_ok(A_CTRL, 32'h64);
+    own_log.delete();
+    own_exp.delete();
+    act_total = 0;
+    act_last_word = -1;
+    act_tag = 0;
+    act_dropped = 0;
+    hold_strobe(50);
+    count += 100;
+    frames_expect(16'(count), "FRAME_COUNT after a strobe held for 100 cycles with ACT_EN high");
+    rd_expect(A_STATUS, {16'(act_total), 14'd0, act_dropped, 1'b0}, "STATUS after 50 activations from a held strobe");
+    compare_own("held strobe");
+    wr_ok(A_STATUS, 32'h2);
+  endtask
+
+  // One read from a fixed clk phase and one strobe sampled o edges after ref_e, the first clk edge of the read's
+  // data phase. Reads from the same phase sample at the same edge, whatever the address.
+  task automatic frame_edge_read(input logic [11:0] addr, input int o, output logic [31:0] d, output longint ref_e,
+                                 output longint span);
+    int hold;
+    plan_aligned(hold, ref_e);
+    fork
+      begin
+        repeat (hold) @(negedge hclk);
+        beats = {transfer(addr, 0)};
+        ahb_now();
+        check(!beats[0].err, $sformatf("read of %h at a strobe answered ERROR", addr));
+        check(beats[0].addr_edge + 1 == ref_e,
+              $sformatf("read address phase after clk edge %0d, planned after %0d", beats[0].addr_edge, ref_e - 1));
+        d = beats[0].rdata;
+        span = beats[0].done_edge - ref_e;
+      end
+      strobe_at(ref_e + o);
+    join
+    repeat (20) @(negedge clk);
+  endtask
+
+  // A read's sampling edge is only known to lie within its transfer. The activation count moves at f + 1 for a
+  // strobe at f with ACT_DELAY at 0, as the frame count does, so STATUS reads from the same phase find that edge
+  // and the FRAME_COUNT reads are held to it.
+  task automatic frame_read_edge();
+    int lo = -3;
+    int hi = 0;
+    int acts = 0;
+    int count = 0;
+    int last_new = -100;
+    int frames_new[$];
+    logic [31:0] d;
+    longint ref_e, span;
+    compute_reset("FRAME_COUNT read at a strobe");
+    wr_ok(A_ACT_DELAY, 32'd0);
+    wr_ok(A_CHAIN_POS, 32'd7);
+    wr_ok(A_CTRL, 32'h64);
+    own_log.delete();
+    own_exp.delete();
+
+    for (int o = lo; o == lo || o <= hi; o++) begin
+      bit status_new;
+      frame_edge_read(A_STATUS, o, d, ref_e, span);
+      if (o == lo) hi = int'(span) + 1;
+      expect_report(ref_e + o + 1, acts + 2, 7);
+      status_new = d[31:16] == 16'(acts + 1);
+      check(d[1:0] == 2'b00 && (status_new || d[31:16] == 16'(acts)),
+            $sformatf("STATUS reads %h at a strobe %0d edges into the read, ACT_COUNT %0d before it", d, o, acts));
+      acts++;
+      count++;
+      if (status_new) begin
+        if (last_new != o - 1 && o != lo)
+          fail($sformatf("STATUS at a strobe: new ACT_COUNT at offset %0d after the old one at %0d", o, o - 1));
+        last_new = o;
+      end
+
+      frame_edge_read(A_FRAME_COUNT, o, d, ref_e, span);
+      expect_report(ref_e + o + 1, acts + 2, 7);
+      check(d === 32'(count + 1) || d === 32'(count),
+            $sformatf("FRAME_COUNT reads %0d at a strobe %0d edges into the read, %0d before it", d, o, count));
+      frames_new.push_back(d === 32'(count + 1));
+      acts++;
+      count++;
+    end
+    check(last_new >= lo && last_new < hi,
+          $sformatf("STATUS at a strobe: offsets %0d to %0d do not cover the read's sampling edge (last new at %0d)",
+                    lo, hi, last_new));
+    $display("reads at a strobe sample %0d clk edges after the first edge of their data phase, which ends at %0d",
+             last_new + 2, span);
+
+    // the sampling edge s is ref_e + last_new + 2, and the strobe at ref_e + o
+    foreach (frames_new[i]) begin
+      int o = lo + i;
+      bit exp_new = o <= last_new;
+      if (frames_new[i] != exp_new)
+        fail($sformatf("FRAME_COUNT read sampled at edge f + %0d of a strobe at f returned the %s count",
+                       last_new + 2 - o, frames_new[i] ? "new" : "old"));
+    end
+    frames_expect(16'(count), "FRAME_COUNT after the strobes at reads");
+    rd_expect(A_STATUS, {16'(acts), 16'd0}, "STATUS after the strobes at reads");
+    compare_own("strobes at reads");
+  endtask
+
+  // A strobe held for n edges from edge r + first, with rst_n released for edge r at a falling clk edge
+  task automatic frame_release(input int first, input int n, input bit bypass, input int exp);
+    longint r;
+    string what = $sformatf("%0d-edge strobe from r %s %0d", n, first < 0 ? "-" : "+", first < 0 ? -first : first);
+    if (bypass) what = {what, " with test_mode high"};
+    strobe_at(clk_count + 3);
+    @(negedge clk);
+    test_mode = bypass;
+    rst_n = 0;
+    #(rst_min_ns);
+    @(negedge clk);
+    r = clk_count + 6;
+    fork
+      begin
+        wait_edge(r - 1);
+        rst_n = 1;
+      end
+      hold_frm(r + first, n);
+    join
+    wait_edge(r);
+    check(rst_r == r && rst_bypass == bypass, $sformatf("%s: rst_n sampled high at edge %0d, planned %0d", what,
+                                                        rst_r, r));
+    wait_ready(what);
+    test_mode = 0;
+    frames_expect(16'(exp), $sformatf("FRAME_COUNT after a %s", what));
+  endtask
+
+  // rst_n alone while strobes arrive, then hresetn alone
+  task automatic frame_reset_mid();
+    longint first = clk_count + 10;
+    int gap = 3;
+    int n = 150;
+    int count = 0;
+    int refused = 0;
+    bit ready_seen = 0;
+    logic [31:0] d;
+    bit e;
+    fork
+      strobe_train(first, gap, n);
+      begin
+        repeat (60) @(negedge clk);
+        #(0.37 * clk_ns);
+        rst_n = 0;
+        #(rst_min_ns);
+        rst_n = 1;
+        for (int k = 0; k < 100 && !ready_seen; k++) begin
+          beats = {transfer(A_BRIDGE, 0), transfer(A_FRAME_COUNT, 0), transfer(A_BRIDGE, 0)};
+          ahb_go();
+          if (beats[1].err) begin
+            refused++;
+            check(beats[0].rdata === 32'd0, "FRAME_COUNT read answered ERROR after BRIDGE showed READY");
+          end else begin
+            check(beats[2].rdata === 32'd1 && beats[1].addr_edge >= rst_r + 2 &&
+                  frames_read_ok(beats[1].rdata, beats[1]),
+                  $sformatf("first OKAY FRAME_COUNT read %0d, address phase at r + %0d, count %0d to %0d, BRIDGE %h",
+                            beats[1].rdata, beats[1].addr_edge - rst_r, frames_before(beats[1].addr_edge + 1),
+                            frames_before(beats[1].done_edge), beats[2].rdata));
+            ready_seen = 1;
+          end
+        end
+      end
+    join
+    check(ready_seen && refused > 0, $sformatf("FRAME_COUNT reads after rst_n rose: %0d ERROR, then OKAY %b", refused,
+                                               ready_seen));
+    for (int i = 0; i < n; i++)
+      if (first + gap * i >= rst_r + 2) count++;
+    repeat (4) @(negedge clk);
+    frames_expect(16'(count), $sformatf("FRAME_COUNT after rst_n alone, strobes every %0d edges", gap));
+
+    // hresetn leaves the count, and a read in the first cycle after it is served
+    fork
+      strobe_train(clk_count + 3, 5, 20);
+      begin
+        repeat (3) @(negedge hclk);
+        hresetn = 0;
+        repeat (4) @(negedge hclk);
+        hresetn = 1;
+        beats = {transfer(A_FRAME_COUNT, 0)};
+        ahb_now();
+        check(!beats[0].err && frames_read_ok(beats[0].rdata, beats[0]),
+              $sformatf("FRAME_COUNT reads %0d ERROR %b in the first cycle after hresetn, %0d to %0d over the transfer",
+                        beats[0].rdata, beats[0].err, frames_before(beats[0].addr_edge + 1),
+                        frames_before(beats[0].done_edge)));
+      end
+    join
+    count += 20;
+    repeat (4) @(negedge clk);
+    frames_expect(16'(count), "FRAME_COUNT after hresetn alone");
+  endtask
+
+  task automatic frame_reset();
+    compute_reset("frame count at reset");
+    for (int k = -1; k <= 3; k++) frame_release(k, 1, 0, k >= 2);
+    frame_release(-3, 8, 0, 3);
+    for (int k = -1; k <= 1; k++) frame_release(k, 1, 1, k >= 0);
+    frame_release(-3, 8, 1, 5);
+    frame_reset_mid();
+  endtask
+
+  // a strobe held for 65535 edges, with a read near the top, then the wrap
+  task automatic frame_wrap();
+    logic [31:0] d;
+    bit e;
+    compute_reset("frame count wrap");
+    fork
+      hold_frm(clk_count + 3, 65535);
+      begin
+        wait (frames >= 16'd65500);
+        rd(A_FRAME_COUNT, d, e);
+        check(!e && frames_read_ok(d, beats[0]),
+              $sformatf("FRAME_COUNT reads %0d ERROR %b near the top, %0d to %0d over the transfer", d, e,
+                        frames_before(beats[0].addr_edge + 1), frames_before(beats[0].done_edge)));
+      end
+    join
+    repeat (4) @(negedge clk);
+    frames_expect(16'hFFFF, "FRAME_COUNT after a strobe held for 65535 cycles");
+    strobe_at(clk_count + 3);
+    repeat (4) @(negedge clk);
+    frames_expect(16'h0000, "FRAME_COUNT after 65536 strobes");
+    hold_frm(clk_count + 3, 5);
+    repeat (4) @(negedge clk);
+    frames_expect(16'd5, "FRAME_COUNT after 65541 strobes");
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // idle
 
   // A standby instance: both banks loaded by two activations, then LMS, the estimator and activation off, with no
