`timescale 1ns/1ps
`default_nettype none

`ifndef CHAIN_BITS
`define CHAIN_BITS 32
`endif
`ifndef COLUMN_HIGH
`define COLUMN_HIGH 8
`endif

// Behavioural clock gate cells. The kits' own models take their inputs through the delayed nets of
// timing checks, which Verilator leaves undriven, so no gated clock would ever run.
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire SCE, input wire CLK);
  logic open_latch;
  always_latch if (!CLK) open_latch = GATE | SCE;
  assign GCLK = CLK & open_latch;
endmodule

module column_tb;
  import glendive_cfg_pkg::*;

  localparam int HIGH = `COLUMN_HIGH;
  localparam int CHAIN_BITS = `CHAIN_BITS;
  localparam int WORDS_PER_TRANSFER = CHAIN_BITS / 16;
  localparam int REPORT_LENGTH = 1 + 12 / WORDS_PER_TRANSFER;
  localparam int STROBES = 12;
  localparam int SPACING = 64;
  localparam int FIRST_TAG = 2;
  localparam int LAST_TAG = STROBES + 1;
  localparam int EDGES = 32768;
  localparam int SLOTS = 64;
  localparam int CHECK_FROM = 2 * HIGH + 8;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] BRIDGE = 12'h004;
  localparam logic [11:0] CTRL = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] ACT_DELAY = 12'h01C;
  localparam logic [11:0] CHAIN_POS = 12'h020;
  localparam logic [11:0] REPORT_TAG = 12'h024;
  localparam logic [11:0] SHADOW = 12'h100;
  localparam logic [11:0] REPORT = 12'h400;
  localparam logic [31:0] ACT_EN_BIT = 32'h4;

  string test = "column";

  // The verdict must be the last line, and $stop and $fatal print after it
  import "DPI-C" function void exit(input int status);

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real clk_ns = 1.0;
  real hclk_ns = 2.5;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    fork
      forever #(clk_ns / 2.0) clk = ~clk;
      forever #(hclk_ns / 2.0) hclk = ~hclk;
    join_none
  end

  int edge_number = 0;
  always @(posedge clk) edge_number <= edge_number + 1;

  // Verdict
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("ERROR %s", message);
    else if (errors == 61) $display("ERROR further errors not shown");
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("COLUMN PASS");
    else $display("COLUMN FAIL");
    $fflush();
    exit(errors == 0 ? 0 : 1);
  endtask

  // Random numbers
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_bits();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Column nets, net k entering place k and net HIGH the collector
  wire strobe [HIGH+1];
  wire chain_valid [HIGH+1];
  wire chain_first [HIGH+1];
  wire [3:0] chain_pos [HIGH+1];
  wire [CHAIN_BITS-1:0] chain_data [HIGH+1];

  logic head_strobe = 1'b0;
  assign strobe[0] = head_strobe;
  assign chain_valid[0] = 1'b0;
  assign chain_first[0] = 1'b0;
  assign chain_pos[0] = 4'd0;
  assign chain_data[0] = '0;

  // Symbol inputs
  logic rx_valid = 1'b0;
  logic [9:0] rx0_i [HIGH];
  logic [9:0] rx0_q [HIGH];
  logic [9:0] rx1_i [HIGH];
  logic [9:0] rx1_q [HIGH];
  wire sym_valid [HIGH];

  // AHB-Lite bus with one select per place
  logic [HIGH-1:0] hsel = '0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  wire [31:0] hrdata [HIGH];
  wire hreadyout [HIGH];
  wire hresp [HIGH];
  int data_place = -1;

  always_comb begin
    hready = 1'b1;
    for (int k = 0; k < HIGH; k++)
      if (data_place == k) hready = hreadyout[k];
  end

  for (genvar k = 0; k < HIGH; k++) begin : place
    glendive u_glendive (
      .clk, .rst_n, .hclk, .hresetn,
      .rx_valid, .rx0_i(rx0_i[k]), .rx0_q(rx0_q[k]), .rx1_i(rx1_i[k]), .rx1_q(rx1_q[k]),
      .hsel(hsel[k]), .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready,
      .hrdata(hrdata[k]), .hreadyout(hreadyout[k]), .hresp(hresp[k]),
      .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(),
      .sym_valid(sym_valid[k]), .sym_i(), .sym_q(), .sym_dec_i(), .sym_dec_q(),
      .frm_in(strobe[k]), .rpt_in_valid(chain_valid[k]), .rpt_in_first(chain_first[k]),
      .rpt_in_pos(chain_pos[k]), .rpt_in_data(chain_data[k]),
      .frm_out(strobe[k+1]), .rpt_out_valid(chain_valid[k+1]), .rpt_out_first(chain_first[k+1]),
      .rpt_out_pos(chain_pos[k+1]), .rpt_out_data(chain_data[k+1])
    );
  end

  // Record of every net, by the edge that samples it
  typedef struct packed {
    logic valid;
    logic first;
    logic [3:0] pos;
    logic [CHAIN_BITS-1:0] data;
  } transfer_t;

  transfer_t sampled [HIGH+1][EDGES];
  bit strobe_sampled [HIGH+1][EDGES];
  bit sym_driven [HIGH][EDGES];
  bit offer_at [EDGES];
  bit strobe_at [EDGES];
  int recorded_to = 0;

  // Stimulus and record
  always @(negedge clk) begin
    int e;
    e = edge_number;
    if (e + 2 >= EDGES) begin
      fail($sformatf("the run is longer than the record of %0d edges", EDGES));
      finish_run();
    end

    for (int j = 1; j <= HIGH; j++) begin
      sampled[j][e+1] = {chain_valid[j], chain_first[j], chain_pos[j], chain_data[j]};
      strobe_sampled[j][e+1] = strobe[j];
    end
    for (int k = 0; k < HIGH; k++) sym_driven[k][e] = sym_valid[k];
    recorded_to = e + 1;

    sampled[0][e+1] = '0;
    strobe_sampled[0][e+1] = strobe_at[e+1];
    head_strobe <= strobe_at[e+1];
    rx_valid <= offer_at[e+1];
    if (offer_at[e+1]) begin
      for (int k = 0; k < HIGH; k++) begin
        rx0_i[k] <= 10'(random_bits());
        rx0_q[k] <= 10'(random_bits());
        rx1_i[k] <= 10'(random_bits());
        rx1_q[k] <= 10'(random_bits());
      end
    end
  end

  // Bus transfers, one at a time
  // A write commits, and a read samples, at one compute edge from access_from + 1 to access_to.
  int access_from = 0;
  int access_to = 0;

  task automatic ahb(input int where, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit refused);
    int waits;
    @(negedge hclk);
    access_from = edge_number;
    hsel = '0;
    hsel[where] = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;

    @(negedge hclk);
    hsel = '0;
    htrans = 2'b00;
    hwdata = wdata;
    data_place = where;
    waits = 0;
    while (!hreadyout[where] && waits < 64) begin
      @(negedge hclk);
      waits++;
    end
    rdata = hrdata[where];
    refused = hresp[where];
    access_to = edge_number;
    if (!hreadyout[where]) begin
      fail($sformatf("place %0d: access to 0x%03x still waiting after %0d hclk cycles", where, address, waits));
      refused = 1'b1;
    end

    @(negedge hclk);
    data_place = -1;
  endtask

  task automatic write_register(input int where, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit refused;
    ahb(where, 1'b1, address, value, unused, refused);
    if (refused) fail($sformatf("place %0d: write of 0x%08x to 0x%03x answered ERROR", where, value, address));
  endtask

  task automatic read_register(input int where, input logic [11:0] address, output logic [31:0] value);
    bit refused;
    ahb(where, 1'b0, address, 32'd0, value, refused);
    if (refused) fail($sformatf("place %0d: read of 0x%03x answered ERROR", where, address));
  endtask

  task automatic expect_register(input int where, input logic [11:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    read_register(where, address, value);
    if (value !== expected)
      fail($sformatf("place %0d: %s reads 0x%08x, expected 0x%08x", where, name, value, expected));
  endtask

  // CTRL writes, kept for the ACT_EN that each strobe finds
  typedef struct packed {
    int from;
    int to;
    bit enabled;
  } ctrl_write_t;

  logic [31:0] ctrl_value [HIGH];
  ctrl_write_t ctrl_writes [HIGH][$];

  task automatic write_ctrl(input int k, input logic [31:0] value);
    write_register(k, CTRL, value);
    ctrl_writes[k].push_back('{access_from, access_to, value[2]});
    ctrl_value[k] = value;
  endtask

  // Programming of one place
  int place_delay [HIGH];

  task automatic program_place(input int k, input int delay);
    logic [31:0] value;
    int polls;
    logic [2:0] qam_order;
    logic [3:0] pc_step;

    expect_register(k, ID, {24'h474C01, 8'(TAPS)}, "ID");
    polls = 0;
    do begin
      read_register(k, BRIDGE, value);
      polls++;
    end while (!value[0] && polls < 50);
    if (!value[0]) fail($sformatf("place %0d: BRIDGE.READY still low after %0d reads", k, polls));

    write_register(k, CHAIN_POS, 32'(k));
    write_register(k, ACT_DELAY, 32'(delay));
    place_delay[k] = delay;

    // Taps 0 and 1 of both branches, so that every place's symbols and taps differ once they are active
    for (int branch = 0; branch < 2; branch++)
      for (int tap = 0; tap < 2; tap++)
        for (int rail = 0; rail < 2; rail++)
          write_register(k, SHADOW + 12'(4 * ((branch * 16 + tap) * 2 + rail)),
                         32'(signed'(16'(random_bits()))));

    qam_order = 3'(2 + k % 3);
    pc_step = 4'(2 + k % 2);
    write_ctrl(k, {16'd0, pc_step, 4'd0, 1'b0, qam_order, 1'b0, 1'b1, 1'b1, 1'b0});

    expect_register(k, CTRL, ctrl_value[k], "CTRL");
    expect_register(k, ACT_DELAY, 32'(delay), "ACT_DELAY");
    expect_register(k, CHAIN_POS, 32'(k), "CHAIN_POS");
  endtask

  // Reference of the specification
  localparam byte NO_STROBE = 0;
  localparam byte STROBE_TAKEN = 1;
  localparam byte STROBE_QUEUE_FULL = 2;
  localparam byte STROBE_DISABLED = 3;

  bit accepted [EDGES];
  int activation_edge [HIGH][SLOTS+1];
  int due_edge [HIGH][SLOTS+1];
  int activation_total [HIGH];
  byte strobe_outcome [HIGH][EDGES];
  byte pending_after [HIGH][EDGES];
  int drop_edges [HIGH][$];

  function automatic bit in_symbol_slot(int t);
    for (int s = t - 4; s <= t - 2; s++)
      if (s >= 0 && accepted[s]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void accept_symbols();
    int last = -100;
    for (int u = 0; u <= recorded_to; u++) begin
      accepted[u] = offer_at[u] && u - last >= 4;
      if (accepted[u]) last = u;
      else if (offer_at[u]) fail($sformatf("bench: symbol offered at edge %0d is an input overrun", u));
    end
  endfunction

  // A strobe sampled while a CTRL write may be committing finds no defined ACT_EN, which fails the bench
  function automatic bit act_enabled(int k, int t);
    bit enabled = 1'b0;
    foreach (ctrl_writes[k][i]) begin
      if (t > ctrl_writes[k][i].to) begin
        enabled = ctrl_writes[k][i].enabled;
      end else begin
        if (t >= ctrl_writes[k][i].from + 2)
          fail($sformatf("bench: place %0d samples a strobe at edge %0d while its CTRL write may commit (edges %0d to %0d)",
                         k, t, ctrl_writes[k][i].from + 1, ctrl_writes[k][i].to));
        break;
      end
    end
    return enabled;
  endfunction

  function automatic void place_activations(int k);
    int pending [$];
    int previous = -100;
    activation_total[k] = 0;
    for (int t = CHECK_FROM; t <= recorded_to; t++) begin
      if (pending.size() > 0 && t >= pending[0] && t > previous && !in_symbol_slot(t)) begin
        previous = t;
        activation_total[k]++;
        if (activation_total[k] <= SLOTS) begin
          activation_edge[k][activation_total[k]] = t;
          due_edge[k][activation_total[k]] = pending[0];
        end
        void'(pending.pop_front());
      end

      strobe_outcome[k][t] = NO_STROBE;
      if (strobe_sampled[k][t]) begin
        if (!act_enabled(k, t)) begin
          strobe_outcome[k][t] = STROBE_DISABLED;
        end else if (pending.size() == 2) begin
          strobe_outcome[k][t] = STROBE_QUEUE_FULL;
        end else begin
          strobe_outcome[k][t] = STROBE_TAKEN;
          pending.push_back(t + 1 + place_delay[k]);
        end
      end
      pending_after[k][t] = byte'(pending.size());
    end
  endfunction

  // Reports as they were driven by each place and as the collector received them
  localparam int OWN = 0;
  localparam int TAIL = 1;

  typedef struct packed {
    int tag;
    int last_edge;
    int length;
    logic [REPORT_LENGTH-1:0][CHAIN_BITS-1:0] data;
  } report_t;

  report_t reports [2][HIGH][SLOTS];
  int report_count [2][HIGH];
  bit report_open [2][HIGH];

  function automatic string side_name(int side, int where);
    return side == OWN ? $sformatf("place %0d", where) : $sformatf("tail, position %0d", where);
  endfunction

  function automatic void gather(int side, int where, int at, transfer_t t);
    int n = report_count[side][where];
    if (t.first) begin
      if (report_open[side][where])
        fail($sformatf("%s: report with tag %0d ends after %0d of %0d transfers", side_name(side, where),
                       reports[side][where][n-1].tag, reports[side][where][n-1].length, REPORT_LENGTH));
      if (CHAIN_BITS > 16 && (t.data >> 16) != 0)
        fail($sformatf("%s: tag transfer at edge %0d carries 0x%0h, upper half not zero", side_name(side, where),
                       at, t.data));
      if (n == SLOTS) begin
        fail($sformatf("%s: more than %0d reports", side_name(side, where), SLOTS));
        report_open[side][where] = 1'b0;
        return;
      end
      reports[side][where][n] = '0;
      reports[side][where][n].tag = int'(t.data[15:0]);
      reports[side][where][n].data[0] = t.data;
      reports[side][where][n].length = 1;
      reports[side][where][n].last_edge = at;
      report_count[side][where] = n + 1;
      report_open[side][where] = REPORT_LENGTH > 1;
    end else if (!report_open[side][where]) begin
      fail($sformatf("%s: transfer at edge %0d (0x%0h) belongs to no report", side_name(side, where), at, t.data));
    end else begin
      reports[side][where][n-1].data[reports[side][where][n-1].length] = t.data;
      reports[side][where][n-1].length++;
      reports[side][where][n-1].last_edge = at;
      if (reports[side][where][n-1].length == REPORT_LENGTH) report_open[side][where] = 1'b0;
    end
  endfunction

  function automatic logic [15:0] report_word(report_t r, int word);
    return 16'(r.data[1 + word / WORDS_PER_TRANSFER] >> (16 * (word % WORDS_PER_TRANSFER)));
  endfunction

  // Three errors of a kind are shown per place
  function automatic bit first_few(inout int count);
    count++;
    return count <= 3;
  endfunction

  // Forwarding and frame strobes on every net
  function automatic void check_nets();
    for (int k = 0; k < HIGH; k++) begin
      int forwarded = 0;
      int bad = 0;
      int i = 0;
      for (int u = CHECK_FROM; u + 1 <= recorded_to; u++)
        if (strobe_sampled[k+1][u+1] != strobe_sampled[k][u] && first_few(bad))
          fail($sformatf("place %0d: frm_out driven at edge %0d is %0d, frm_in sampled at edge %0d was %0d", k,
                         u, strobe_sampled[k+1][u+1], u, strobe_sampled[k][u]));
      for (int u = 0; u + k <= recorded_to; u++) begin
        if (!strobe_at[u]) continue;
        if (!strobe_sampled[k][u + k]) fail($sformatf("place %0d: strobe %0d not sampled at edge %0d", k, i, u + k));
        i++;
      end
      if (k == 0) continue;
      bad = 0;
      for (int u = CHECK_FROM; u + 2 <= recorded_to; u++) begin
        if (!sampled[k][u].valid) continue;
        forwarded++;
        if (sampled[k+1][u+2] !== sampled[k][u] && first_few(bad))
          fail($sformatf("place %0d: transfer sampled at edge %0d (first %0d, pos %0d, 0x%0h) arrives below at edge %0d as valid %0d, first %0d, pos %0d, 0x%0h",
                         k, u, sampled[k][u].first, sampled[k][u].pos, sampled[k][u].data, u + 2,
                         sampled[k+1][u+2].valid, sampled[k+1][u+2].first, sampled[k+1][u+2].pos,
                         sampled[k+1][u+2].data));
      end
      $display("place %0d: %0d upstream transfers forwarded", k, forwarded);
    end
  endfunction

  // Own transfers of one place against the slots that the specification gives them
  function automatic void check_own(int k);
    bit leaving = 1'b0;
    int sent = 0;
    int tag = 0;
    int leave_from = 0;
    int count = 0;
    int next = 1;
    int bad = 0;
    for (int t = CHECK_FROM; t + 1 <= recorded_to; t++) begin
      bit free_slot = k == 0 || !sampled[k][t-1].valid;
      bit own = sampled[k+1][t+1].valid && free_slot;
      bit expected = 1'b0;
      transfer_t seen = sampled[k+1][t+1];

      if (next <= activation_total[k] && next <= SLOTS && activation_edge[k][next] == t) begin
        count = next;
        next++;
        if (leaving) begin
          if (test == "queue") drop_edges[k].push_back(t);
          else if (first_few(bad))
            fail($sformatf("place %0d: activation %0d at edge %0d comes while the report with tag %0d is leaving (%0d of %0d transfers sent), so its report is dropped",
                           k, count, t, tag, sent, REPORT_LENGTH));
        end else begin
          leaving = 1'b1;
          sent = 0;
          tag = count + 1;
          leave_from = t;
        end
      end

      if (leaving && t > leave_from && free_slot) begin
        expected = 1'b1;
        if (!own) begin
          if (first_few(bad))
            fail($sformatf("place %0d: transfer %0d of the report with tag %0d due at edge %0d is not driven", k,
                           sent, tag, t));
        end else if (seen.first != (sent == 0) || seen.pos != 4'(k)
                     || (sent == 0 && seen.data != CHAIN_BITS'(tag))) begin
          if (first_few(bad))
            fail($sformatf("place %0d: transfer %0d of the report with tag %0d at edge %0d is first %0d, pos %0d, 0x%0h",
                           k, sent, tag, t, seen.first, seen.pos, seen.data));
        end
        sent++;
        if (sent == REPORT_LENGTH) leaving = 1'b0;
      end

      if (own) begin
        if (!expected && first_few(bad))
          fail($sformatf("place %0d: own transfer at edge %0d (first %0d, pos %0d, 0x%0h) in no slot of a report",
                         k, t, seen.first, seen.pos, seen.data));
        if (seen.pos != 4'(k) && first_few(bad))
          fail($sformatf("place %0d: own transfer at edge %0d carries position %0d", k, t, seen.pos));
        gather(OWN, k, t, seen);
      end
    end
    if (report_open[OWN][k])
      fail($sformatf("place %0d: report with tag %0d not whole at the end of the run", k,
                     reports[OWN][k][report_count[OWN][k]-1].tag));
  endfunction

  // Each report leaves before the activation that its tag names
  int smallest_margin [HIGH];

  function automatic void check_margins(int k);
    int latest = -1;
    int margin_tag = 0;
    smallest_margin[k] = 1 << 30;
    for (int i = 0; i < report_count[OWN][k]; i++) begin
      report_t r = reports[OWN][k][i];
      int sent_at;
      if (r.tag < FIRST_TAG || r.tag > LAST_TAG) begin
        fail($sformatf("place %0d: report with tag %0d, not one of %0d to %0d", k, r.tag, FIRST_TAG, LAST_TAG));
        continue;
      end
      sent_at = activation_edge[k][r.tag - 1];
      if (r.last_edge - sent_at > latest) latest = r.last_edge - sent_at;
      if (r.tag > STROBES) continue;
      if (r.tag > activation_total[k]) begin
        fail($sformatf("place %0d: no activation %0d to compare the report with tag %0d with", k, r.tag, r.tag));
        continue;
      end
      if (r.last_edge >= activation_edge[k][r.tag])
        fail($sformatf("place %0d: last transfer of the report with tag %0d at edge %0d, not before activation %0d at edge %0d",
                       k, r.tag, r.last_edge, r.tag, activation_edge[k][r.tag]));
      if (activation_edge[k][r.tag] - r.last_edge < smallest_margin[k]) begin
        smallest_margin[k] = activation_edge[k][r.tag] - r.last_edge;
        margin_tag = r.tag;
      end
    end
    if (margin_tag == 0)
      $display("place %0d: %0d reports driven, no margin measured", k, report_count[OWN][k]);
    else
      $display("place %0d: %0d reports driven, last transfer by A + %0d, smallest margin %0d edges (tag %0d)",
               k, report_count[OWN][k], latest, smallest_margin[k], margin_tag);
  endfunction

  // Reports at the collector
  function automatic void check_tail();
    for (int u = CHECK_FROM; u <= recorded_to; u++) begin
      transfer_t seen = sampled[HIGH][u];
      if (!seen.valid) continue;
      if (int'(seen.pos) >= HIGH) begin
        fail($sformatf("tail: transfer at edge %0d from position %0d, which no place holds", u, seen.pos));
        continue;
      end
      gather(TAIL, int'(seen.pos), u, seen);
    end

    for (int p = 0; p < HIGH; p++) begin
      string tags = "";
      string sent = "";
      bit in_order = report_count[TAIL][p] == LAST_TAG - FIRST_TAG + 1;
      if (report_open[TAIL][p])
        fail($sformatf("tail, position %0d: report with tag %0d not whole at the end of the run", p,
                       reports[TAIL][p][report_count[TAIL][p]-1].tag));
      for (int i = 0; i < report_count[TAIL][p]; i++) begin
        tags = {tags, $sformatf(" %0d", reports[TAIL][p][i].tag)};
        if (reports[TAIL][p][i].tag != FIRST_TAG + i) in_order = 1'b0;
      end

      // The queue run drops reports, so the tail must carry the place's own reports in their order
      if (test == "queue") begin
        in_order = report_count[TAIL][p] == report_count[OWN][p];
        for (int i = 0; i < report_count[OWN][p]; i++) begin
          sent = {sent, $sformatf(" %0d", reports[OWN][p][i].tag)};
          if (i < report_count[TAIL][p] && reports[TAIL][p][i].tag != reports[OWN][p][i].tag) in_order = 1'b0;
        end
        if (!in_order) fail($sformatf("tail, position %0d: tags%s instead of%s", p, tags, sent));
      end else if (!in_order) begin
        fail($sformatf("tail, position %0d: tags%s instead of %0d to %0d", p, tags, FIRST_TAG, LAST_TAG));
      end

      for (int i = 0; i < report_count[TAIL][p]; i++) begin
        report_t r = reports[TAIL][p][i];
        bit found = 1'b0;
        for (int j = 0; j < report_count[OWN][p] && !found; j++)
          if (reports[OWN][p][j].tag == r.tag) begin
            found = 1'b1;
            if (reports[OWN][p][j].data != r.data || reports[OWN][p][j].length != r.length)
              fail($sformatf("tail, position %0d: report with tag %0d differs from the one place %0d drove", p,
                             r.tag, p));
          end
        if (!found)
          fail($sformatf("tail, position %0d: report with tag %0d was never driven by place %0d", p, r.tag, p));
      end
    end
  endfunction

  // Registers after the run
  task automatic check_registers(input int k);
    logic [31:0] value;
    read_register(k, STATUS, value);
    if (value[31:16] != 16'(STROBES) || value[1] || value[0] || value[2])
      fail($sformatf("place %0d: STATUS 0x%08x, ACT_COUNT %0d RPT_OVERRUN %0d RX_OVERRUN %0d ACT_PENDING %0d, expected ACT_COUNT %0d and the flags 0",
                     k, value, value[31:16], value[1], value[0], value[2], STROBES));
    check_report_registers(k);
  endtask

  task automatic check_report_registers(input int k);
    if (report_count[TAIL][k] == 0) begin
      fail($sformatf("place %0d: no report received to compare REPORT_TAG and REPORT with", k));
    end else begin
      report_t last = reports[TAIL][k][report_count[TAIL][k]-1];
      string taps = "";
      for (int word = 0; word < 12; word += 2)
        taps = {taps, $sformatf(" (%0d, %0d)", $signed(report_word(last, word)), $signed(report_word(last, word + 1)))};
      $display("place %0d: last report, tag %0d, taps%s", k, last.tag, taps);
      for (int p = 0; p < k; p++)
        if (report_count[TAIL][p] > 0 && reports[TAIL][p][report_count[TAIL][p]-1].data == last.data)
          fail($sformatf("bench: places %0d and %0d report the same taps, so a mix-up of the two would pass", p, k));

      expect_register(k, REPORT_TAG, 32'(last.tag), "REPORT_TAG");
      for (int word = 0; word < 12; word++)
        expect_register(k, REPORT + 12'(4 * word), 32'(signed'(report_word(last, word))),
                        $sformatf("REPORT[%0d] %s", word / 2 + 1, word % 2 ? "Q" : "I"));
    end
  endtask

  // Symbols come out 16 edges after acceptance
  function automatic void check_symbols(int k);
    int outputs = 0;
    for (int e = CHECK_FROM + 16; e < recorded_to; e++) begin
      if (sym_driven[k][e]) outputs++;
      if (sym_driven[k][e] != accepted[e-16]) begin
        fail($sformatf("place %0d: sym_valid driven at edge %0d is %0d, symbol accepted at edge %0d: %0d", k, e,
                       sym_driven[k][e], e - 16, accepted[e-16]));
        break;
      end
    end
    if (k == 0) $display("place 0: %0d symbols out", outputs);
  endfunction

  // Nothing may move on the chain during the reads at the end
  function automatic void check_quiet(int end_edge);
    for (int u = end_edge; u <= recorded_to; u++)
      for (int j = 1; j <= HIGH; j++)
        if (sampled[j][u].valid || strobe_sampled[j][u]) begin
          fail($sformatf("net into %s carries a transfer or strobe at edge %0d after the run",
                         j == HIGH ? "the collector" : $sformatf("place %0d", j), u));
          return;
        end
  endfunction

  // Symbols 4 to 7 edges apart on the same edges at every place
  int next_offer = 0;

  function automatic void offer_symbols(int from, int to);
    if (next_offer < from) next_offer = from;
    while (next_offer <= to) begin
      offer_at[next_offer] = 1'b1;
      next_offer += 4 + int'(random_bits() % 4);
    end
  endfunction

  // Column run
  task automatic run_column();
    int run_start;
    int first_strobe;
    int last_offer;
    int end_edge;
    string deferrals;

    for (int k = 0; k < HIGH; k++) program_place(k, HIGH - 1 - k);

    // Symbols, then the strobes
    run_start = edge_number + 16;
    first_strobe = run_start + SPACING;
    for (int i = 0; i < STROBES; i++) strobe_at[first_strobe + SPACING * i] = 1'b1;
    last_offer = first_strobe + SPACING * (STROBES - 1) + 120;
    end_edge = last_offer + 100;
    offer_symbols(run_start, last_offer);
    $display("symbols from edge %0d to %0d, strobes at the head from edge %0d every %0d", run_start, last_offer,
             first_strobe, SPACING);

    wait (edge_number >= end_edge);

    accept_symbols();
    for (int k = 0; k < HIGH; k++) place_activations(k);
    deferrals = "";
    for (int i = 1; i <= activation_total[0] && i <= SLOTS; i++)
      deferrals = {deferrals, $sformatf(" %0d", activation_edge[0][i] - due_edge[0][i])};
    $display("activations of place 0 deferred past their due edge by%s edges", deferrals);
    for (int k = 0; k < HIGH; k++) begin
      if (activation_total[k] != STROBES)
        fail($sformatf("bench: %0d activations worked out for place %0d, expected %0d", activation_total[k], k,
                       STROBES));
      for (int i = 1; i <= activation_total[k] && i <= SLOTS; i++)
        if (activation_edge[k][i] != activation_edge[0][i])
          $display("place %0d: activation %0d at edge %0d, place 0 at edge %0d", k, i, activation_edge[k][i],
                   activation_edge[0][i]);
    end

    check_nets();
    for (int k = 0; k < HIGH; k++) check_own(k);
    for (int k = 0; k < HIGH; k++) check_margins(k);
    check_tail();
    for (int k = 0; k < HIGH; k++) check_symbols(k);

    for (int k = 0; k < HIGH; k++) check_registers(k);
    check_quiet(end_edge);
  endtask

  // Queue run
  localparam int QUEUE_DELAY = 63;
  localparam int HELD = 3;

  // Edges from a head strobe until every place's activations are over, and until their reports have left
  localparam int PAST_ACTIVATIONS = QUEUE_DELAY + HIGH + 9;
  localparam int DRAIN = QUEUE_DELAY + HIGH + 81;

  typedef struct packed {
    int from;
    int to;
  } access_window_t;

  typedef struct {
    int place;
    int from;
    int to;
    logic [31:0] value;
    string step;
  } status_read_t;

  typedef struct {
    int place;
    int from;
    int to;
    string step;
  } held_write_t;

  typedef struct {
    int place;
    int at;
    byte outcome;
    string step;
  } strobe_plan_t;

  status_read_t status_reads [$];
  held_write_t held_writes [$];
  strobe_plan_t strobe_plans [$];
  access_window_t overrun_clears [HIGH][$];

  function automatic string outcome_name(byte outcome);
    case (outcome)
      STROBE_TAKEN: return "taken";
      STROBE_QUEUE_FULL: return "ignored with two pending";
      STROBE_DISABLED: return "ignored with ACT_EN low";
      default: return "not sampled";
    endcase
  endfunction

  task automatic read_status(input int k, input string step);
    logic [31:0] value;
    read_register(k, STATUS, value);
    status_reads.push_back('{k, access_from, access_to, value, step});
  endtask

  // The write just made must commit while two activations are pending
  function automatic void hold_write(int k, string step);
    held_writes.push_back('{k, access_from, access_to, step});
  endfunction

  function automatic void plan_strobe(int k, int at, byte outcome, string step);
    strobe_plans.push_back('{k, at, outcome, step});
  endfunction

  task automatic clear_overrun(input int k);
    write_register(k, STATUS, 32'h2);
    overrun_clears[k].push_back('{access_from, access_to});
  endtask

  function automatic logic [31:0] status_before(int k, int s);
    int count = 0;
    int cleared = -1;
    bit overrun = 1'b0;
    for (int i = 1; i <= activation_total[k] && i <= SLOTS; i++)
      if (activation_edge[k][i] < s) count++;
    foreach (overrun_clears[k][i])
      if (overrun_clears[k][i].to < s) cleared = overrun_clears[k][i].to;
    foreach (drop_edges[k][i])
      if (drop_edges[k][i] > cleared && drop_edges[k][i] < s) overrun = 1'b1;
    return {16'(count), 13'd0, pending_after[k][s-1] != 0, overrun, 1'b0};
  endfunction

  function automatic string status_fields(logic [31:0] value);
    return $sformatf("ACT_COUNT %0d, ACT_PENDING %0d, RPT_OVERRUN %0d, RX_OVERRUN %0d", value[31:16], value[2],
                     value[1], value[0]);
  endfunction

  // Each STATUS read against every edge at which it may have sampled
  function automatic void check_status_reads();
    int pending_reads = 0;
    foreach (status_reads[i]) begin
      status_read_t r = status_reads[i];
      logic [31:0] expected = status_before(r.place, r.from + 1);
      bit settled = 1'b1;
      for (int s = r.from + 2; s <= r.to; s++)
        if (status_before(r.place, s) != expected) settled = 1'b0;
      if (!settled)
        fail($sformatf("bench: place %0d: STATUS read %s may sample from edge %0d to %0d, across a change", r.place,
                       r.step, r.from + 1, r.to));
      else if (r.value != expected)
        fail($sformatf("place %0d: STATUS read %s (edges %0d to %0d) shows %s, expected %s", r.place, r.step,
                       r.from + 1, r.to, status_fields(r.value), status_fields(expected)));
      if (expected[2]) pending_reads++;
    end
    $display("%0d STATUS reads checked, %0d of them with activations pending", status_reads.size(), pending_reads);
  endfunction

  // The scenario must have come about as planned, or the run proves nothing
  function automatic void check_plans();
    foreach (held_writes[i]) begin
      held_write_t w = held_writes[i];
      int first = w.from;
      int last = w.from;
      while (first > 0 && pending_after[w.place][first-1] == 2) first--;
      while (last < recorded_to && pending_after[w.place][last+1] == 2) last++;
      for (int t = w.from; t <= w.to; t++)
        if (pending_after[w.place][t] != 2) begin
          fail($sformatf("bench: place %0d: %s may commit from edge %0d to %0d, but %0d activations are pending after edge %0d",
                         w.place, w.step, w.from + 1, w.to, pending_after[w.place][t], t));
          break;
        end
      $display("place %0d: %s commits within edges %0d to %0d, two pending after edges %0d to %0d", w.place, w.step,
               w.from + 1, w.to, first, last);
    end
    for (int k = 0; k < HIGH; k++)
      foreach (overrun_clears[k][i])
        foreach (drop_edges[k][j])
          if (drop_edges[k][j] > overrun_clears[k][i].from && drop_edges[k][j] <= overrun_clears[k][i].to)
            fail($sformatf("bench: place %0d: report dropped at edge %0d while RPT_OVERRUN is being cleared", k,
                           drop_edges[k][j]));
    foreach (strobe_plans[i]) begin
      strobe_plan_t p = strobe_plans[i];
      if (strobe_outcome[p.place][p.at] != p.outcome)
        fail($sformatf("bench: place %0d: %s at edge %0d is %s, planned %s", p.place, p.step, p.at,
                       outcome_name(strobe_outcome[p.place][p.at]), outcome_name(p.outcome)));
    end
  endfunction

  function automatic void summarize_place(int k);
    int outcomes [4] = '{0, 0, 0, 0};
    int at_first_slot = 0;
    for (int t = CHECK_FROM; t <= recorded_to; t++) outcomes[strobe_outcome[k][t]]++;
    for (int i = 0; i < report_count[OWN][k]; i++) begin
      int tag = reports[OWN][k][i].tag;
      if (tag >= 2 && tag - 1 <= activation_total[k] && tag - 1 <= SLOTS
          && sampled[k+1][activation_edge[k][tag-1] + 2].valid && sampled[k+1][activation_edge[k][tag-1] + 2].first
          && sampled[k+1][activation_edge[k][tag-1] + 2].pos == 4'(k))
        at_first_slot++;
    end
    if (activation_total[k] != outcomes[STROBE_TAKEN])
      fail($sformatf("bench: place %0d: %0d strobes taken but %0d activations worked out", k, outcomes[STROBE_TAKEN],
                     activation_total[k]));
    $display("place %0d: strobes %0d taken, %0d ignored with two pending, %0d ignored with ACT_EN low, so %0d activations and %0d reports dropped",
             k, outcomes[STROBE_TAKEN], outcomes[STROBE_QUEUE_FULL], outcomes[STROBE_DISABLED], activation_total[k],
             drop_edges[k].size());
    $display("place %0d: %0d reports driven, %0d of them from A + 1", k, report_count[OWN][k], at_first_slot);
  endfunction

  // One place under test. The head strobe is held high for three edges, which counts as three strobes, so the
  // place takes two and finds the third with two pending. The second activation comes while the first one's
  // report is leaving, so its report is dropped.
  task automatic queue_round(input int k, input bit set_again);
    logic [31:0] enabled = ctrl_value[k] | ACT_EN_BIT;
    logic [31:0] disabled = ctrl_value[k] & ~ACT_EN_BIT;
    int head;
    int pulse;

    // RPT_OVERRUN cleared, so that the dropped report of the second activation shows
    clear_overrun(k);
    offer_symbols(edge_number + 2, edge_number + 3 * DRAIN);
    head = edge_number + 4;
    for (int i = 0; i < HELD; i++) strobe_at[head + i] = 1'b1;
    plan_strobe(k, head + k, STROBE_TAKEN, "held strobe, first edge");
    plan_strobe(k, head + k + 1, STROBE_TAKEN, "held strobe, second edge");
    plan_strobe(k, head + k + 2, STROBE_QUEUE_FULL, "held strobe, third edge");

    // ACT_EN cleared while two are pending
    wait (edge_number >= head + k + HELD);
    write_ctrl(k, disabled);
    hold_write(k, "the write that clears ACT_EN");
    if (set_again) begin
      write_ctrl(k, enabled);
      hold_write(k, "the write that sets ACT_EN again");
    end else begin
      read_status(k, "with two pending and ACT_EN low");
    end

    // A strobe before the first activation
    pulse = edge_number + 2;
    if (pulse >= head + QUEUE_DELAY)
      fail($sformatf("bench: place %0d: the bus took until edge %0d, past the first activation", k, pulse + k));
    strobe_at[pulse] = 1'b1;
    plan_strobe(k, pulse + k, set_again ? STROBE_QUEUE_FULL : STROBE_DISABLED, "strobe after the writes");

    // Both activations over, then one more strobe
    wait (edge_number >= head + PAST_ACTIVATIONS);
    read_status(k, "after both activations");
    pulse = edge_number + 2;
    strobe_at[pulse] = 1'b1;
    plan_strobe(k, pulse + k, set_again ? STROBE_TAKEN : STROBE_DISABLED, "strobe after both activations");
    if (set_again) begin
      wait (edge_number >= pulse + k + 8);
      read_status(k, "with one pending");
    end
    wait (edge_number >= pulse + PAST_ACTIVATIONS);
    read_status(k, "after the last strobe");
    expect_register(k, CTRL, ctrl_value[k], "CTRL");

    wait (edge_number >= pulse + DRAIN);
  endtask

  task automatic run_queue();
    int end_edge;

    for (int k = 0; k < HIGH; k++) program_place(k, QUEUE_DELAY);
    $display("queue run: ACT_DELAY %0d at every place, head strobe held for %0d edges", QUEUE_DELAY, HELD);

    // ACT_EN cleared for good, then cleared and set again
    for (int k = 0; k < HIGH; k++) queue_round(k, 1'b0);
    for (int k = 0; k < HIGH; k++) write_ctrl(k, ctrl_value[k] | ACT_EN_BIT);
    for (int k = 0; k < HIGH; k++) queue_round(k, 1'b1);

    end_edge = edge_number;
    for (int k = 0; k < HIGH; k++) read_status(k, "at the end");

    accept_symbols();
    for (int k = 0; k < HIGH; k++) place_activations(k);
    check_nets();
    for (int k = 0; k < HIGH; k++) check_own(k);
    check_tail();
    for (int k = 0; k < HIGH; k++) check_symbols(k);
    check_plans();
    check_status_reads();
    for (int k = 0; k < HIGH; k++) summarize_place(k);

    for (int k = 0; k < HIGH; k++) begin
      check_report_registers(k);
      expect_register(k, CTRL, ctrl_value[k], "CTRL");
    end
    check_quiet(end_edge);
  endtask

  // Run
  initial begin
    int seed = 1;

    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    void'($value$plusargs("test=%s", test));
    $display("column of %0d, TAPS %0d, %0d-bit chain, %0d transfers a report, seed %0d", HIGH, TAPS, CHAIN_BITS,
             REPORT_LENGTH, seed);

    // rst_n must stay low for 16 clk and 6 hclk periods
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    #(16.0 * clk_ns);
    @(negedge clk);
    rst_n = 1'b1;

    if (test == "column") run_column();
    else if (test == "queue") run_queue();
    else fail($sformatf("bench: no run named %s", test));

    $display("%0d edges simulated", recorded_to);
    finish_run();
  end

endmodule

`default_nettype wire
