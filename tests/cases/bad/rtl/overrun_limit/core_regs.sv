// Bad input for the bench: core_regs with RX_OVERRUNS saturating at 65400 and a clear at that value
// ignored, so the counters run must fail.
// Register file of the compute domain, reached through the bridge.
// The bridge sets up the address a cycle ahead of creq, and that cycle registers the decode. An
// access is then presented for one cycle on creq. A write commits at the edge that samples creq and
// a read samples its register at that edge into crdata. Shadow coefficient writes are passed to
// the banks, which own the coefficients, and every bank reads back through the buses.
`default_nettype none

module core_regs
  import glendive_cfg_pkg::*;
(
  input  wire        clk,
  input  wire        rst,

  // bridge
  input  wire        creq,
  input  wire        cwrite,
  input  wire [11:0] caddr,
  input  wire [31:0] cwdata,
  output logic [31:0] crdata,

  // configuration
  output logic       lms_en,
  output logic       pc_en,
  output logic       act_en,
  output logic [2:0] qam_m,
  output logic [3:0] lms_step,
  output logic [3:0] pc_step,
  output logic [5:0] act_delay,
  output logic [3:0] chain_pos,

  // shadow bank host write
  output wire        shadow_we,
  output wire [$clog2(4*TAPS)-1:0] shadow_index,
  output wire [19:0] shadow_wdata,

  // events and status
  input  wire        rx_overrun,
  input  wire        rpt_overrun,
  input  wire        act_pending,
  input  wire [15:0] act_count,
  input  wire [15:0] report_tag,

  // read back
  input  wire [4*TAPS*20-1:0] shadow_bus,
  input  wire [4*TAPS*12-1:0] staged_bus,
  input  wire [4*TAPS*12-1:0] active_bus,
  input  wire [12*16-1:0]     report_bus
);

  localparam int WORDS = 4 * TAPS;
  localparam int INDEX_BITS = $clog2(WORDS);

  logic [19:0] shadow_word [WORDS];
  logic [11:0] staged_word [WORDS];
  logic [11:0] active_word [WORDS];
  logic [15:0] report_word [12];

  logic [3:0]            space;
  logic [7:0]            offset;
  logic                  coef_valid;
  logic [INDEX_BITS-1:0] coef_index;
  logic                  write_ctrl;
  logic                  write_status;
  logic                  write_act_delay;
  logic                  write_chain_pos;
  logic                  rx_clear;
  logic                  rpt_clear;
  logic                  rx_flag;
  logic                  rpt_flag;
  logic [15:0]           rx_overruns;
  logic [2:0]            qam_next;
  logic [31:0]           read_value;

  // Bank words
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    assign shadow_word[i] = shadow_bus[i*20 +: 20];
    assign staged_word[i] = staged_bus[i*12 +: 12];
    assign active_word[i] = active_bus[i*12 +: 12];
  end

  for (genvar i = 0; i < 12; i++) begin : g_report
    assign report_word[i] = report_bus[i*16 +: 16];
  end

  // Address decode, registered while the address is held ahead of creq
  // Coefficient address, branch in bit 7, tap in bits 6:3, rail in bit 2
  always_ff @(posedge clk) begin
    space <= caddr[11:8];
    offset <= caddr[7:0];
    coef_valid <= ({28'b0, caddr[6:3]} < TAPS);
    coef_index <= INDEX_BITS'(((caddr[7] ? TAPS : 0) + int'(caddr[6:3])) * 2 + int'(caddr[2]));
  end

  // Write decode
  assign write_ctrl = creq && cwrite && (space == 4'h0) && (offset == 8'h10);
  assign write_status = creq && cwrite && (space == 4'h0) && (offset == 8'h14);
  assign write_act_delay = creq && cwrite && (space == 4'h0) && (offset == 8'h1C);
  assign write_chain_pos = creq && cwrite && (space == 4'h0) && (offset == 8'h20);
  assign rx_clear = write_status && cwdata[0];
  assign rpt_clear = write_status && cwdata[1];

  assign shadow_we = creq && cwrite && (space == 4'h1) && coef_valid;
  assign shadow_index = coef_index;
  assign shadow_wdata = cwdata[19:0];

  // QAM order held within 1 to 6
  always_comb begin
    case (cwdata[6:4])
      3'd0: qam_next = 3'd1;
      3'd7: qam_next = 3'd6;
      default: qam_next = cwdata[6:4];
    endcase
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lms_en <= 1'b0;
      pc_en <= 1'b0;
      act_en <= 1'b0;
      qam_m <= 3'd6;
      lms_step <= 4'd0;
      pc_step <= 4'd0;
    end else if (write_ctrl) begin
      lms_en <= cwdata[0];
      pc_en <= cwdata[1];
      act_en <= cwdata[2];
      qam_m <= qam_next;
      lms_step <= cwdata[11:8];
      pc_step <= cwdata[15:12];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      act_delay <= 6'd0;
    end else if (write_act_delay) begin
      act_delay <= cwdata[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_pos <= 4'd0;
    end else if (write_chain_pos) begin
      chain_pos <= cwdata[3:0];
    end
  end

  // Sticky flags and overrun count, the event wins over a clear at the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_flag <= 1'b0;
    end else if (rx_overrun) begin
      rx_flag <= 1'b1;
    end else if (rx_clear) begin
      rx_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_flag <= 1'b0;
    end else if (rpt_overrun) begin
      rpt_flag <= 1'b1;
    end else if (rpt_clear) begin
      rpt_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_overruns <= 16'd0;
    end else if (rx_clear && (rx_overruns != 16'd65400)) begin
      rx_overruns <= {15'd0, rx_overrun};
    end else if (rx_overrun && (rx_overruns != 16'd65400)) begin
      rx_overruns <= rx_overruns + 16'd1;
    end
  end

  // Read mux
  always_comb begin
    read_value = 32'd0;
    case (space)
      4'h0: begin
        case (offset)
          8'h10: read_value = {16'd0, pc_step, lms_step, 1'b0, qam_m, 1'b0, act_en, pc_en, lms_en};
          8'h14: read_value = {act_count, 13'd0, act_pending, rpt_flag, rx_flag};
          8'h18: read_value = {16'd0, rx_overruns};
          8'h1C: read_value = {26'd0, act_delay};
          8'h20: read_value = {28'd0, chain_pos};
          8'h24: read_value = {16'd0, report_tag};
          default: read_value = 32'd0;
        endcase
      end
      4'h1: begin
        if (coef_valid) begin
          read_value = {{12{shadow_word[coef_index][19]}}, shadow_word[coef_index]};
        end
      end
      4'h2: begin
        if (coef_valid) begin
          read_value = {{20{staged_word[coef_index][11]}}, staged_word[coef_index]};
        end
      end
      4'h3: begin
        if (coef_valid) begin
          read_value = {{20{active_word[coef_index][11]}}, active_word[coef_index]};
        end
      end
      4'h4: begin
        if (offset[7:2] < 6'd12) begin
          read_value = {{16{report_word[offset[5:2]][15]}}, report_word[offset[5:2]]};
        end
      end
      default: read_value = 32'd0;
    endcase
  end

  // Read data, sampled at the edge that takes creq
  always_ff @(posedge clk) begin
    if (creq) begin
      crdata <= read_value;
    end
  end

endmodule

`default_nettype wire
