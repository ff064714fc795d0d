// Glendive top: two-branch space-diversity combiner with postcursor estimation.
// The compute clock reaches each unit through its own root gate, opened while a symbol is in
// flight there or the unit has work, and by the unit's reset. The input stage, the output
// registers, frame control's strobe, chain and activation timing, the bridge's handshake and the
// bank leaf gates stay on the ungated clock. Every unit takes its synchronous reset from its own
// distribution register behind the reset synchronizer.
`default_nettype none

module glendive
  import glendive_cfg_pkg::*;
(
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hclk,
  input  wire        hresetn,

  input  wire        rx_valid,
  input  wire [9:0]  rx0_i,
  input  wire [9:0]  rx0_q,
  input  wire [9:0]  rx1_i,
  input  wire [9:0]  rx1_q,

  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,

  input  wire        scan_en,
  input  wire        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out,

  output logic       sym_valid,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  output logic [5:0] sym_dec_i,
  output logic [5:0] sym_dec_q,

  input  wire        frm_in,
  input  wire        rpt_in_valid,
  input  wire        rpt_in_first,
  input  wire [3:0]  rpt_in_pos,
  input  wire [31:0] rpt_in_data,

  output wire        frm_out,
  output wire        rpt_out_valid,
  output wire        rpt_out_first,
  output wire [3:0]  rpt_out_pos,
  output wire [31:0] rpt_out_data
);

  localparam int LENGTH = TAPS + DEPTH;
  localparam int HOST_BITS = $clog2(4*TAPS);
  localparam int LMS_BITS = $clog2(2*TAPS);

  // Scan chains are stitched by the flow, which drives scan_out and reads scan_in
  assign scan_out = 8'd0;

  // Reset distribution
  logic rst_sync_n;
  logic rst_rx;
  logic rst_line0;
  logic rst_line1;
  logic rst_bank0;
  logic rst_bank1;
  logic rst_lms;
  logic rst_pc;
  logic rst_frame;
  logic rst_regs;
  logic rst_bridge;
  logic rst_out;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  // The distribution registers carry keep, so that synthesis does not merge them into one
  // register with the fanout of the whole domain.
  (* keep *) always_ff @(posedge clk) rst_rx <= !rst_sync_n;
  (* keep *) always_ff @(posedge clk) rst_line0 <= !rst_sync_n;
  (* keep *) always_ff @(posedge clk) rst_line1 <= !rst_sync_n;
  (* keep *) always_ff @(posedge clk) rst_bank0 <= !rst_sync_n;
  (* keep *) always_ff @(posedge clk) rst_bank1 <= !rst_sync_n;
  (* keep *) always_ff @(posedge clk) rst_lms <= !rst_sync_n;
  (* keep *) always_ff @(posedge clk) rst_pc <= !rst_sync_n;
  (* keep *) always_ff @(posedge clk) rst_frame <= !rst_sync_n;
  (* keep *) always_ff @(posedge clk) rst_regs <= !rst_sync_n;
  (* keep *) always_ff @(posedge clk) rst_bridge <= !rst_sync_n;
  (* keep *) always_ff @(posedge clk) rst_out <= !rst_sync_n;

  // Register interface
  logic        creq;
  logic        cwrite;
  logic [11:0] caddr;
  logic [31:0] cwdata;
  logic [31:0] crdata;
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_done;
  logic        resp_error;
  logic [31:0] resp_rdata;
  logic        bridge_ready;

  logic        lms_en;
  logic        pc_en;
  logic        act_en;
  logic [2:0]  qam_m;
  logic [3:0]  lms_step;
  logic [3:0]  pc_step;
  logic [5:0]  act_delay;
  logic [3:0]  chain_pos;
  logic        shadow_we;
  logic [HOST_BITS-1:0] shadow_index;
  logic [19:0] shadow_wdata;
  logic        rx_overrun;
  logic        rpt_overrun;
  logic        act_pending;
  logic [15:0] act_count;
  logic [15:0] report_tag;
  logic [4*TAPS*20-1:0] shadow_bus;
  logic [4*TAPS*12-1:0] staged_bus;
  logic [4*TAPS*12-1:0] active_bus;
  logic [12*16-1:0]     report_bus;
  logic        bridge_busy;
  logic        clk_regfile;

  ahb_regs u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .resp_done  (resp_done),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata),
    .ready      (bridge_ready)
  );

  reg_bridge u_bridge (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .resp_done  (resp_done),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata),
    .ready      (bridge_ready),
    .clk        (clk),
    .copy_clk   (clk_regfile),
    .rst        (rst_bridge),
    .busy       (bridge_busy),
    .creq       (creq),
    .cwrite     (cwrite),
    .caddr      (caddr),
    .cwdata     (cwdata),
    .crdata     (crdata)
  );

  core_regs u_regs (
    .clk          (clk_regfile),
    .rst          (rst_regs),
    .creq         (creq),
    .cwrite       (cwrite),
    .caddr        (caddr),
    .cwdata       (cwdata),
    .crdata       (crdata),
    .lms_en       (lms_en),
    .pc_en        (pc_en),
    .act_en       (act_en),
    .qam_m        (qam_m),
    .lms_step     (lms_step),
    .pc_step      (pc_step),
    .act_delay    (act_delay),
    .chain_pos    (chain_pos),
    .shadow_we    (shadow_we),
    .shadow_index (shadow_index),
    .shadow_wdata (shadow_wdata),
    .rx_overrun   (rx_overrun),
    .rpt_overrun  (rpt_overrun),
    .act_pending  (act_pending),
    .act_count    (act_count),
    .report_tag   (report_tag),
    .shadow_bus   (shadow_bus),
    .staged_bus   (staged_bus),
    .active_bus   (active_bus),
    .report_bus   (report_bus)
  );

  // Input stage
  logic        accept;
  logic [1:0]  phase;
  logic [19:0] sample0;
  logic [19:0] sample1;
  logic [15:1] track;
  logic [2:0]  newer;

  rx_stage u_rx (
    .clk      (clk),
    .rst      (rst_rx),
    .rx_valid (rx_valid),
    .rx0_i    (rx0_i),
    .rx0_q    (rx0_q),
    .rx1_i    (rx1_i),
    .rx1_q    (rx1_q),
    .accept   (accept),
    .phase    (phase),
    .sample0  (sample0),
    .sample1  (sample1),
    .track    (track),
    .newer    (newer),
    .overrun  (rx_overrun)
  );

  // Root gates
  // Enables are timed from the symbol chain: the branches need the edges from the line shift to
  // the branch sum, the output stages the edges from the branch add to the slicer's hold stage.
  logic ffe_open;
  logic out_open;
  logic clk_ffe0;
  logic clk_ffe1;
  logic clk_out;
  logic clk_lms;
  logic clk_pc;
  logic clk_report;
  logic lms_busy;
  logic pc_busy;
  logic report_open;
  logic overrun_open;

  assign ffe_open = accept || (|track[9:1]);
  assign out_open = |track[14:10];

  clock_gate u_cg_ffe0 (
    .clk         (clk),
    .enable      (ffe_open || rst_line0),
    .test_enable (scan_en),
    .gated_clk   (clk_ffe0)
  );

  clock_gate u_cg_ffe1 (
    .clk         (clk),
    .enable      (ffe_open || rst_line1),
    .test_enable (scan_en),
    .gated_clk   (clk_ffe1)
  );

  clock_gate u_cg_out (
    .clk         (clk),
    .enable      (out_open || rst_out),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  clock_gate u_cg_lms (
    .clk         (clk),
    .enable      ((track[15] && lms_en) || lms_busy || rst_lms),
    .test_enable (scan_en),
    .gated_clk   (clk_lms)
  );

  clock_gate u_cg_pc (
    .clk         (clk),
    .enable      (track[14] || pc_busy || rst_pc),
    .test_enable (scan_en),
    .gated_clk   (clk_pc)
  );

  clock_gate u_cg_report (
    .clk         (clk),
    .enable      (report_open || rst_frame),
    .test_enable (scan_en),
    .gated_clk   (clk_report)
  );

  // Host accesses and the two overrun events are all that change the register file, not the banks
  clock_gate u_cg_regs (
    .clk         (clk),
    .enable      (bridge_busy || rx_overrun || overrun_open || rst_regs),
    .test_enable (scan_en),
    .gated_clk   (clk_regfile)
  );

  // Delay lines and banks
  logic [LENGTH*20-1:0] line0;
  logic [LENGTH*20-1:0] line1;
  logic                 activate;
  logic                 stage;
  logic [1:0]           lms_we;
  logic [LMS_BITS-1:0]  lms_index;
  logic [19:0]          lms_value_i;
  logic [19:0]          lms_value_q;

  sample_line #(
    .LENGTH (LENGTH)
  ) u_line0 (
    .clk       (clk_ffe0),
    .rst       (rst_line0),
    .shift     (accept),
    .sample_in (sample0),
    .line      (line0)
  );

  sample_line #(
    .LENGTH (LENGTH)
  ) u_line1 (
    .clk       (clk_ffe1),
    .rst       (rst_line1),
    .shift     (accept),
    .sample_in (sample1),
    .line      (line1)
  );

  coef_bank #(
    .TAPS   (TAPS),
    .BRANCH (0)
  ) u_bank0 (
    .clk         (clk),
    .rst         (rst_bank0),
    .test_enable (scan_en),
    .host_we     (shadow_we),
    .host_index  (shadow_index),
    .host_wdata  (shadow_wdata),
    .lms_we      (lms_we),
    .lms_index   (lms_index),
    .lms_value_i (lms_value_i),
    .lms_value_q (lms_value_q),
    .activate    (activate),
    .stage       (stage),
    .shadow_bus  (shadow_bus[0 +: 2*TAPS*20]),
    .staged_bus  (staged_bus[0 +: 2*TAPS*12]),
    .active_bus  (active_bus[0 +: 2*TAPS*12])
  );

  coef_bank #(
    .TAPS   (TAPS),
    .BRANCH (1)
  ) u_bank1 (
    .clk         (clk),
    .rst         (rst_bank1),
    .test_enable (scan_en),
    .host_we     (shadow_we),
    .host_index  (shadow_index),
    .host_wdata  (shadow_wdata),
    .lms_we      (lms_we),
    .lms_index   (lms_index),
    .lms_value_i (lms_value_i),
    .lms_value_q (lms_value_q),
    .activate    (activate),
    .stage       (stage),
    .shadow_bus  (shadow_bus[2*TAPS*20 +: 2*TAPS*20]),
    .staged_bus  (staged_bus[2*TAPS*12 +: 2*TAPS*12]),
    .active_bus  (active_bus[2*TAPS*12 +: 2*TAPS*12])
  );

  // Equalizers and combiner
  logic [25:0] branch0_i;
  logic [25:0] branch0_q;
  logic [25:0] branch1_i;
  logic [25:0] branch1_q;
  logic [11:0] y_i;
  logic [11:0] y_q;

  ffe_branch #(
    .TAPS   (TAPS),
    .LENGTH (LENGTH)
  ) u_ffe0 (
    .clk        (clk_ffe0),
    .phase      (phase),
    .first      (track[5]),
    .line       (line0),
    .active_bus (active_bus[0 +: 2*TAPS*12]),
    .sum_i      (branch0_i),
    .sum_q      (branch0_q)
  );

  ffe_branch #(
    .TAPS   (TAPS),
    .LENGTH (LENGTH)
  ) u_ffe1 (
    .clk        (clk_ffe1),
    .phase      (phase),
    .first      (track[5]),
    .line       (line1),
    .active_bus (active_bus[2*TAPS*12 +: 2*TAPS*12]),
    .sum_i      (branch1_i),
    .sum_q      (branch1_q)
  );

  combiner u_comb (
    .clk       (clk_out),
    .branch0_i (branch0_i),
    .branch0_q (branch0_q),
    .branch1_i (branch1_i),
    .branch1_q (branch1_q),
    .y_i       (y_i),
    .y_q       (y_q)
  );

  // Slicer
  logic [11:0] error_i;
  logic [11:0] error_q;
  logic [6:0]  value_i;
  logic [6:0]  value_q;
  logic [11:0] out_y_i;
  logic [11:0] out_y_q;
  logic [5:0]  out_dec_i;
  logic [5:0]  out_dec_q;
  logic [11:0] out_error_i;
  logic [11:0] out_error_q;

  mod_slicer u_slicer (
    .clk         (clk_out),
    .qam_m       (qam_m),
    .y_i         (y_i),
    .y_q         (y_q),
    .error_i     (error_i),
    .error_q     (error_q),
    .value_i     (value_i),
    .value_q     (value_q),
    .out_y_i     (out_y_i),
    .out_y_q     (out_y_q),
    .out_dec_i   (out_dec_i),
    .out_dec_q   (out_dec_q),
    .out_error_i (out_error_i),
    .out_error_q (out_error_q)
  );

  // Output registers, on the ungated clock
  always_ff @(posedge clk) begin
    if (rst_out) begin
      sym_valid <= 1'b0;
      sym_i <= '0;
      sym_q <= '0;
      sym_dec_i <= '0;
      sym_dec_q <= '0;
    end else begin
      sym_valid <= track[15];
      if (track[15]) begin
        sym_i <= out_y_i;
        sym_q <= out_y_q;
        sym_dec_i <= out_dec_i;
        sym_dec_q <= out_dec_q;
      end
    end
  end

  // Adaptation
  lms_engine #(
    .TAPS   (TAPS),
    .LENGTH (LENGTH)
  ) u_lms (
    .clk         (clk_lms),
    .rst         (rst_lms),
    .start       (track[15]),
    .lms_en      (lms_en),
    .lms_step    (lms_step),
    .error_i     (out_error_i),
    .error_q     (out_error_q),
    .newer       (newer),
    .accept      (accept),
    .line0       (line0),
    .line1       (line1),
    .shadow_bus  (shadow_bus),
    .host_we     (shadow_we),
    .host_index  (shadow_index),
    .write_we    (lms_we),
    .write_index (lms_index),
    .write_i     (lms_value_i),
    .write_q     (lms_value_q),
    .busy        (lms_busy)
  );

  logic [12*16-1:0] taps;

  postcursor u_pc (
    .clk     (clk_pc),
    .rst     (rst_pc),
    .start   (track[14]),
    .error_i (error_i),
    .error_q (error_q),
    .value_i (value_i),
    .value_q (value_q),
    .pc_en   (pc_en),
    .pc_step (pc_step),
    .taps    (taps),
    .busy    (pc_busy)
  );

  // Activation and report chain
  frame_ctrl u_frame (
    .clk           (clk),
    .report_clk    (clk_report),
    .rst           (rst_frame),
    .frm_in        (frm_in),
    .frm_out       (frm_out),
    .rpt_in_valid  (rpt_in_valid),
    .rpt_in_first  (rpt_in_first),
    .rpt_in_pos    (rpt_in_pos),
    .rpt_in_data   (rpt_in_data),
    .rpt_out_valid (rpt_out_valid),
    .rpt_out_first (rpt_out_first),
    .rpt_out_pos   (rpt_out_pos),
    .rpt_out_data  (rpt_out_data),
    .act_en        (act_en),
    .act_delay     (act_delay),
    .chain_pos     (chain_pos),
    .window_open   (phase == 2'd3),
    .taps          (taps),
    .activate      (activate),
    .stage         (stage),
    .act_pending   (act_pending),
    .report_open   (report_open),
    .overrun_open  (overrun_open),
    .act_count     (act_count),
    .report_tag    (report_tag),
    .report_bus    (report_bus),
    .rpt_overrun   (rpt_overrun)
  );

endmodule

`default_nettype wire
