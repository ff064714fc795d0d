// Request and acknowledge bridge between the fabric (hclk) and compute (clk) domains.
// The fabric side holds one access in its own registers and raises a level request, the compute side
// copies the access once the synchronized request is high, presents it to the register file for one
// cycle and raises the acknowledge with the read data held behind it. Both levels return to zero
// before the next access. The compute side's ready flag and the fabric reset also cross here, and
// nothing else crosses between the two clocks. The access copy and the read data run on copy_clk,
// whose root gate is open while busy is high.
`default_nettype none

module reg_bridge (
  // fabric side
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        req_valid,
  input  wire        req_write,
  input  wire [11:0] req_addr,
  input  wire [31:0] req_wdata,
  output wire        resp_done,
  output wire        resp_error,
  output logic [31:0] resp_rdata,
  output wire        ready,

  // compute side
  input  wire        clk,
  input  wire        copy_clk,
  input  wire        rst,
  output wire        busy,
  output logic       creq,
  output logic       cwrite,
  output logic [11:0] caddr,
  output logic [31:0] cwdata,
  input  wire [31:0] crdata
);

  logic        request;
  logic        pending;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_seen;

  logic        request_seen;
  logic        fabric_running;
  logic        start;
  logic        decode;
  logic        capture;
  logic        acknowledge;
  logic        compute_ready;

  // Crossings
  sync_bits u_ack_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  sync_bits u_ready_sync (
    .clk (hclk),
    .d   (compute_ready),
    .q   (ready)
  );

  sync_bits u_req_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_bits u_fabric_reset_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (fabric_running)
  );

  // Fabric side completion
  // An access that is still waiting when the compute domain drops out of ready is ended with an
  // error, so that a compute reset never leaves the bus stalled. An acknowledge seen at the same
  // edge wins, since the access then took effect before the reset.
  assign resp_done = (request && ack_seen) || ((request || pending) && !ready);
  assign resp_error = !(request && ack_seen);

  // Fabric side request
  // A new access waits in pending until the acknowledge of the previous one has fallen.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (resp_done) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if ((req_valid || pending) && !ack_seen) begin
      request <= 1'b1;
      pending <= 1'b0;
    end else if (req_valid) begin
      pending <= 1'b1;
    end
  end

  // Held access, stable while the request is high
  always_ff @(posedge hclk) begin
    if (req_valid) begin
      hold_write <= req_write;
      hold_addr <= req_addr;
      hold_wdata <= req_wdata;
    end
  end

  // Compute side handshake
  assign start = request_seen && fabric_running && !rst && !acknowledge && !decode && !creq && !capture;

  // The address decode spans every coefficient word of the die, so it gets a cycle of its own
  // between the copy of the access and creq.
  always_ff @(posedge clk) begin
    if (rst || !fabric_running) begin
      decode <= 1'b0;
      creq <= 1'b0;
      capture <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      decode <= start;
      creq <= decode;
      capture <= creq;
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // From the synchronized request to the capture of the read data, registers only
  assign busy = request_seen || decode || creq || capture;

  // Access copy and read data
  always_ff @(posedge copy_clk) begin
    if (start) begin
      cwrite <= hold_write;
      caddr <= hold_addr;
      cwdata <= hold_wdata;
    end
  end

  always_ff @(posedge copy_clk) begin
    if (capture) begin
      resp_rdata <= crdata;
    end
  end

  // Ready flag
  always_ff @(posedge clk) begin
    if (rst) begin
      compute_ready <= 1'b0;
    end else begin
      compute_ready <= 1'b1;
    end
  end

endmodule

`default_nettype wire
