// Idle stimulus of glendive for the power ratio: reset, configuration, then the clocks alone (Verilator only).
// Variants by plusarg: +act_frame_cycles=N sets ACT_EN and sends a frame strobe every N cycles of the window
// (64 is the closest spacing that the specification allows), +upstream_reports=U with it makes the instance the
// last of a column of U + 1, whose chain inputs carry U reports of the instances above it in each frame, and
// +hclk_stop=1 holds hclk low through the window.
`timescale 1ns/1ps

module power_idle;
  real clk_ns = 1.0;
  real hclk_ns = 2.5;
  int idle_cycles = 4000;
  int act_frame_cycles = 0;
  int hclk_stop = 0;
  int upstream_reports = 0;
  bit hclk_run = 1'b1;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b0;
  logic rx_valid = 1'b0;
  logic [9:0] rx0_i = '0, rx0_q = '0, rx1_i = '0, rx1_q = '0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic frm_in = 1'b0;
  logic rpt_in_valid = 1'b0, rpt_in_first = 1'b0;
  logic [3:0] rpt_in_pos = '0;
  logic [31:0] rpt_in_data = '0;
  wire [31:0] hrdata;
  wire hreadyout, hresp;
  wire [7:0] scan_out;
  wire sym_valid;
  wire [11:0] sym_i, sym_q;
  wire [5:0] sym_dec_i, sym_dec_q;
  wire frm_out, rpt_out_valid, rpt_out_first;
  wire [3:0] rpt_out_pos;
  wire [31:0] rpt_out_data;

  glendive dut (
    .clk, .rst_n, .hclk, .hresetn,
    .rx_valid, .rx0_i, .rx0_q, .rx1_i, .rx1_q,
    .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready(hreadyout), .hrdata, .hreadyout, .hresp,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out,
    .sym_valid, .sym_i, .sym_q, .sym_dec_i, .sym_dec_q,
    .frm_in, .rpt_in_valid, .rpt_in_first, .rpt_in_pos, .rpt_in_data,
    .frm_out, .rpt_out_valid, .rpt_out_first, .rpt_out_pos, .rpt_out_data
  );

  // Clocks, with hclk offset so that its edges stay off clk's
  initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("act_frame_cycles=%d", act_frame_cycles));
    void'($value$plusargs("hclk_stop=%d", hclk_stop));
    void'($value$plusargs("upstream_reports=%d", upstream_reports));
    if (act_frame_cycles != 0 && act_frame_cycles < 64) $fatal(1, "act_frame_cycles %0d below 64", act_frame_cycles);
    if (upstream_reports < 0 || upstream_reports > 15 ||
        (upstream_reports != 0 && act_frame_cycles < 7 * (upstream_reports + 1) + 8))
      $fatal(1, "upstream_reports %0d does not fit a frame of %0d cycles", upstream_reports, act_frame_cycles);
    fork
      forever #(clk_ns / 2.0) clk = ~clk;
      begin
        #(0.301);
        forever #(hclk_ns / 2.0) hclk = hclk_run ? ~hclk : 1'b0;
      end
    join_none
  end

  // One AHB-Lite transfer, driven and sampled at falling hclk edges
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    while (!hreadyout) @(negedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) @(negedge hclk);
    read_data = hrdata;
    error = hresp;
  endtask

  initial $display("POWER SCOPE %m.dut");

  logic [31:0] value;
  logic [31:0] control;
  logic error;
  bit recording = 1'b0;

  // Frame strobes through the window, one cycle long, driven between clk's rising edges; the reports that leave
  // on the chain are counted at the ports, so that no bus transfer falls in the window. The instance's own reports
  // carry its chain position, which is upstream_reports, and the upstream reports the positions below it.
  int strobes = 0;
  int reports = 0;
  int forwarded = 0;
  int cycle = 0;
  int last_strobe = 0;
  always @(posedge clk) cycle++;
  initial begin
    wait (recording);
    if (act_frame_cycles) forever begin
      @(negedge clk);
      frm_in = 1'b1;
      if (strobes != 0 && cycle - last_strobe != act_frame_cycles)
        $fatal(1, "strobes %0d cycles apart, not %0d", cycle - last_strobe, act_frame_cycles);
      last_strobe = cycle;
      strobes++;
      @(negedge clk);
      frm_in = 1'b0;
      repeat (act_frame_cycles - 2) @(negedge clk);
    end
  end
  // The upstream reports of each frame, seven transfers each and back to back from two cycles after the strobe, as
  // the instances above, lined up by their activation delays, send them through the column
  initial begin
    wait (recording);
    if (upstream_reports) forever begin
      repeat (3) @(negedge clk);
      for (int report = 0; report < upstream_reports; report++) begin
        for (int word = 0; word < 7; word++) begin
          rpt_in_valid = 1'b1;
          rpt_in_first = word == 0;
          rpt_in_pos = 4'(report);
          rpt_in_data = $urandom;
          @(negedge clk);
        end
      end
      rpt_in_valid = 1'b0;
      rpt_in_first = 1'b0;
      repeat (act_frame_cycles - 3 - 7 * upstream_reports) @(negedge clk);
    end
  end
  always @(posedge clk) begin
    if (recording && rpt_out_valid && rpt_out_first) begin
      if (rpt_out_pos == 4'(upstream_reports)) reports++;
      else forwarded++;
    end
  end

  // Reset, configuration, drain, then the idle window. The toggle counts start from zero at the window, and the
  // simulator writes them out at $finish.
  initial begin
    int polls;
    rst_n = 1'b0;
    #(((16.0 * clk_ns > 6.0 * hclk_ns) ? 16.0 * clk_ns : 6.0 * hclk_ns) + 4.0 * hclk_ns);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    value = '0;
    for (polls = 0; polls < 100 && !value[0]; polls++) transfer(1'b0, 12'h004, '0, value, error);
    if (!value[0]) $fatal(1, "BRIDGE.READY not seen after %0d reads", polls);

    // QAM_M 6 with LMS and the postcursor estimator off, and activation off unless strobes are asked for
    control = act_frame_cycles ? 32'h0000_0064 : 32'h0000_0060;
    transfer(1'b1, 12'h010, control, value, error);
    transfer(1'b0, 12'h010, '0, value, error);
    if (error || value !== control) $fatal(1, "CTRL reads %h after configuration, not %h", value, control);
    if (upstream_reports) transfer(1'b1, 12'h020, 32'(upstream_reports), value, error);

    // The last transfer ends at a falling hclk edge, so hclk stops low after a whole cycle
    if (hclk_stop) hclk_run = 1'b0;
    repeat (200) @(posedge clk);
    $display("POWER CASE act_frame_cycles %0d hclk_stop %0d upstream_reports %0d", act_frame_cycles, hclk_stop,
             upstream_reports);
    $display("POWER WINDOW %0.3f ns", $realtime);
    $c("Verilated::threadContextp()->coveragep()->zero();");
    recording = 1'b1;
    repeat (idle_cycles) @(posedge clk);
    #(clk_ns / 4.0);
    if (act_frame_cycles) $display("POWER STROBES %0d REPORTS %0d FORWARDED %0d", strobes, reports, forwarded);
    $display("POWER END %0.3f ns", $realtime);
    $finish;
  end
endmodule
