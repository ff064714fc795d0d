// Bad input for the bench: reset_sync without the test_mode bypass, so the reset_compute run must fail.
// Reset synchronizer: asynchronous assertion, release after two edges
`default_nettype none

module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  // Scan bypass, so that the reset is controllable from the pin
  assign rst_out_n = stage2_reg;

endmodule

`default_nettype wire
