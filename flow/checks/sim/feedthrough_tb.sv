`timescale 1ns/1ps

module feedthrough_tb;

  `include "rwe_ports.svh"

  int cycles;
  int seed;

  rwe dut (.*);

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // functional mode with the core and control logic held in reset
    hold_idle();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    clk = 1'b0;
    axil_clk = 1'b0;

    // word about to be taken and the east edge, once a cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int word = 0; word < 18; word++)
        ft_in[32 * word +: 32] = $random(seed);
      #0.4;
      $display("ft %0d %h %h", cycle, ft_in, ft_out);
      #0.1;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #0.5;
      clk = 1'b0;
    end
    $display("ft done");
    $finish;
  end

endmodule
