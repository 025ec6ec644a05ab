`timescale 1ns/1ps

module scan_tb;

  `include "rwe_ports.svh"

  int cycles;
  int seed;

  rwe dut (.*);

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    hold_idle();
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    clk = 1'b0;
    axil_clk = 1'b0;
    scan_in = '0;

    // bits about to be taken and the chain ends, once a cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = $random(seed);
      #4;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      #1;
      clk = 1'b1;
      axil_clk = 1'b1;
      #5;
      clk = 1'b0;
      axil_clk = 1'b0;
    end
    $display("shift done");
    $finish;
  end

endmodule
