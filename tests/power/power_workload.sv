// The testbench's workload run with toggle counts, from the first symbol offered to the end of the run
`timescale 1ns/1ps

module power_workload;
  glendive_tb bench ();

  // The counts start from zero here, and Verilator writes them out when the run finishes
  initial begin
    #(1.0);
    wait (bench.rx_valid === 1'b1);
    $display("POWER SCOPE %m.bench.dut");
    $display("POWER WINDOW %0.3f ns", $realtime);
    $c("Verilated::threadContextp()->coveragep()->zero();");
  end

  final $display("POWER END %0.3f ns", $realtime);
endmodule
