// Frame control: frame strobe pass-through, activation timing, activation count, report
// register and report chain. The activation is decided in the cycle before its edge, from the
// pending state and from the fold phase, and goes straight to the clock gates of the banks
// together with the staging enable.
// Upstream words are forwarded through two registers without reset, and own words fill the
// cycles in which no upstream word was sampled. The report register, tag, count and the sending
// state run on report_clk, whose root gate is open while report_open is high.
`default_nettype none

module frame_ctrl (
  input  wire         clk,
  input  wire         report_clk,
  input  wire         rst,

  input  wire         frm_in,
  output logic        frm_out,
  input  wire         rpt_in_valid,
  input  wire         rpt_in_first,
  input  wire [3:0]   rpt_in_pos,
  input  wire [15:0]  rpt_in_data,
  output logic        rpt_out_valid,
  output logic        rpt_out_first,
  output logic [3:0]  rpt_out_pos,
  output logic [15:0] rpt_out_data,

  input  wire         act_en,
  input  wire [5:0]   act_delay,
  input  wire [3:0]   chain_pos,
  input  wire         window_open,
  input  wire [12*16-1:0] taps,

  output wire         activate,
  output wire         stage,
  output wire         act_pending,
  output wire         report_open,
  output wire         overrun_open,
  output logic [15:0] act_count,
  output logic [15:0] report_tag,
  output wire [12*16-1:0] report_bus,
  output wire         rpt_overrun
);

  logic        act_en_seen;
  logic [5:0]  delay_seen;
  logic [5:0]  wait_count;
  logic        strobe;
  logic        pending;
  logic        activated;
  logic        due;

  logic        in_valid;
  logic        in_first;
  logic [3:0]  in_pos;
  logic [15:0] in_data;

  logic        leaving;
  logic [3:0]  word;
  logic [15:0] report [12];
  logic [15:0] own_data;
  logic        own;

  // Strobe and chain input registers, no reset
  always_ff @(posedge clk) begin
    frm_out <= frm_in;
    in_valid <= rpt_in_valid;
    in_first <= rpt_in_first;
    in_pos <= rpt_in_pos;
    in_data <= rpt_in_data;
  end

  // Configuration as it stood at the strobe's edge
  always_ff @(posedge clk) begin
    if (rst) begin
      act_en_seen <= 1'b0;
      delay_seen <= 6'd0;
    end else begin
      act_en_seen <= act_en;
      delay_seen <= act_delay;
    end
  end

  // Activation timing
  // The strobe register loads at the strobe's own edge, so the pending state of the edge
  // before is rebuilt from the registered state and the activation that the edge carried.
  // A strobe with no delay is due at the very next edge and activates from the strobe register.
  assign strobe = frm_out && act_en_seen && !pending && !activated;
  assign due = (pending && (wait_count == 6'd0)) || (strobe && (delay_seen == 6'd0));
  assign act_pending = pending || strobe;
  assign activate = due && window_open && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      activated <= 1'b0;
      wait_count <= 6'd0;
    end else begin
      pending <= act_pending && !activate;
      activated <= activate;
      if (strobe) begin
        wait_count <= (delay_seen == 6'd0) ? 6'd0 : delay_seen - 6'd1;
      end else if (wait_count != 6'd0) begin
        wait_count <= wait_count - 6'd1;
      end
    end
  end

  // Count and report register
  // A report still leaving at the activation edge keeps the register, the new one is lost, and
  // the staged bank is kept as well, so that it stays paired with the last report sent.
  assign rpt_overrun = activate && leaving;
  assign stage = activate && !leaving;

  // Root gate enables
  // Each is a few registers deep and opens from the strobe on, a superset of the activation and the
  // report overrun, because it crosses the die to a gate whose clock arrives early.
  assign report_open = (frm_out && act_en_seen) || pending || leaving;
  assign overrun_open = ((frm_out && act_en_seen) || pending) && leaving;

  always_ff @(posedge report_clk) begin
    if (rst) begin
      act_count <= 16'd0;
      report_tag <= 16'd0;
      for (int i = 0; i < 12; i++) begin
        report[i] <= '0;
      end
    end else if (activate) begin
      act_count <= act_count + 16'd1;
      if (!leaving) begin
        report_tag <= act_count + 16'd2;
        for (int i = 0; i < 12; i++) begin
          report[i] <= taps[i*16 +: 16];
        end
      end
    end
  end

  for (genvar i = 0; i < 12; i++) begin : g_report
    assign report_bus[i*16 +: 16] = report[i];
  end

  // Own words
  assign own = leaving && !in_valid && !rst;
  always_comb begin
    own_data = report_tag;
    for (int i = 0; i < 12; i++) begin
      if (word == 4'(i + 1)) begin
        own_data = report[i];
      end
    end
  end

  always_ff @(posedge report_clk) begin
    if (rst) begin
      leaving <= 1'b0;
      word <= 4'd0;
    end else if (activate && !leaving) begin
      leaving <= 1'b1;
      word <= 4'd0;
    end else if (own) begin
      if (word == 4'd12) begin
        leaving <= 1'b0;
      end
      word <= word + 4'd1;
    end
  end

  // Chain output, no reset
  always_ff @(posedge clk) begin
    rpt_out_valid <= in_valid || own;
    rpt_out_first <= in_valid ? in_first : (own && (word == 4'd0));
    rpt_out_pos <= in_valid ? in_pos : chain_pos;
    rpt_out_data <= in_valid ? in_data : own_data;
  end

endmodule

`default_nettype wire
