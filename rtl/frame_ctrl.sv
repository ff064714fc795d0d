// Frame control: frame strobe pass-through, activation timing, activation count, report
// register and report chain. Up to two activations wait in a queue, and the next one is decided
// in the cycle before its edge and goes straight to the clock gates of the banks together with
// the staging enable. Upstream transfers pass through two registers without reset, and own
// transfers fill the cycles in which none was sampled.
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
  input  wire [31:0]  rpt_in_data,
  output logic        rpt_out_valid,
  output logic        rpt_out_first,
  output logic [3:0]  rpt_out_pos,
  output logic [31:0] rpt_out_data,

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
  logic        strobe;
  logic        take;
  logic        due;
  logic [5:0]  first_wait;
  logic        head_pending;
  logic [5:0]  head_wait;
  logic        next_pending;
  logic [5:0]  next_wait;

  logic        in_valid;
  logic        in_first;
  logic [3:0]  in_pos;
  logic [31:0] in_data;

  logic        leaving;
  logic [2:0]  word;
  logic [15:0] report [12];
  logic [31:0] own_data;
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

  // Activation queue
  // The strobe register loads at the strobe's own edge, so a new strobe is seen one cycle late and
  // joins the queue at the next edge. A strobe with no delay at an empty queue is due at that very
  // edge and activates from the strobe register. A strobe that finds both places taken is ignored.
  assign strobe = frm_out && act_en_seen;
  assign take = strobe && !next_pending;
  assign first_wait = (delay_seen == 6'd0) ? 6'd0 : delay_seen - 6'd1;
  assign due = head_pending ? (head_wait == 6'd0) : (strobe && (delay_seen == 6'd0));
  assign act_pending = head_pending || strobe;
  assign activate = due && window_open && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_pending <= 1'b0;
      head_wait <= 6'd0;
      next_pending <= 1'b0;
      next_wait <= 6'd0;
    end else if (!head_pending) begin
      head_pending <= take && !activate;
      head_wait <= first_wait;
    end else if (activate) begin
      head_pending <= next_pending || take;
      head_wait <= next_pending ? ((next_wait == 6'd0) ? 6'd0 : next_wait - 6'd1) : first_wait;
      next_pending <= 1'b0;
    end else begin
      if (head_wait != 6'd0) begin
        head_wait <= head_wait - 6'd1;
      end
      if (take) begin
        next_pending <= 1'b1;
        next_wait <= first_wait;
      end else if (next_wait != 6'd0) begin
        next_wait <= next_wait - 6'd1;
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
  assign report_open = strobe || head_pending || leaving;
  assign overrun_open = (strobe || head_pending) && leaving;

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

  // Own transfers
  // The tag goes alone, then one tap a transfer with I in the low half and Q in the high half.
  assign own = leaving && !in_valid && !rst;
  always_comb begin
    own_data = {16'd0, report_tag};
    for (int j = 1; j <= 6; j++) begin
      if (word == 3'(j)) begin
        own_data = {report[2*j - 1], report[2*j - 2]};
      end
    end
  end

  always_ff @(posedge report_clk) begin
    if (rst) begin
      leaving <= 1'b0;
      word <= 3'd0;
    end else if (activate && !leaving) begin
      leaving <= 1'b1;
      word <= 3'd0;
    end else if (own) begin
      if (word == 3'd6) begin
        leaving <= 1'b0;
      end
      word <= word + 3'd1;
    end
  end

  // Chain output, no reset
  always_ff @(posedge clk) begin
    rpt_out_valid <= in_valid || own;
    rpt_out_first <= in_valid ? in_first : (own && (word == 3'd0));
    rpt_out_pos <= in_valid ? in_pos : chain_pos;
    rpt_out_data <= in_valid ? in_data : own_data;
  end

endmodule

`default_nettype wire
