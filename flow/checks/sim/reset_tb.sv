`timescale 1ns/1ps

`define SHOW(name) $display("out %0d %s %b", cycle, `"name`", name);

module reset_tb;

  `include "rwe_ports.svh"

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int JUDGE_CYCLES = 24;

  int cycle;

  rwe dut (.*);

  // clk 1.0 ns, axil_clk 2.0 ns with rising edges on every other clk edge
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  task automatic show_outputs();
    `SHOW(s_query_tready)
    `SHOW(m_path_tvalid)
    `SHOW(m_path_tdata)
    `SHOW(m_path_tkeep)
    `SHOW(m_path_tlast)
    `SHOW(s_axil_awready)
    `SHOW(s_axil_wready)
    `SHOW(s_axil_bvalid)
    `SHOW(s_axil_bresp)
    `SHOW(s_axil_arready)
    `SHOW(s_axil_rvalid)
    `SHOW(s_axil_rdata)
    `SHOW(s_axil_rresp)
    `SHOW(mem_row0_req_valid)
    `SHOW(mem_row0_req_tag)
    `SHOW(mem_row0_req_addr)
    `SHOW(mem_row0_rsp_ready)
    `SHOW(mem_col0_req_valid)
    `SHOW(mem_col0_req_tag)
    `SHOW(mem_col0_req_addr)
    `SHOW(mem_col0_rsp_ready)
    `SHOW(mem_row1_req_valid)
    `SHOW(mem_row1_req_tag)
    `SHOW(mem_row1_req_addr)
    `SHOW(mem_row1_rsp_ready)
    `SHOW(mem_col1_req_valid)
    `SHOW(mem_col1_req_tag)
    `SHOW(mem_col1_req_addr)
    `SHOW(mem_col1_rsp_ready)
    `SHOW(mem_row2_req_valid)
    `SHOW(mem_row2_req_tag)
    `SHOW(mem_row2_req_addr)
    `SHOW(mem_row2_rsp_ready)
    `SHOW(mem_col2_req_valid)
    `SHOW(mem_col2_req_tag)
    `SHOW(mem_col2_req_addr)
    `SHOW(mem_col2_rsp_ready)
    `SHOW(mem_row3_req_valid)
    `SHOW(mem_row3_req_tag)
    `SHOW(mem_row3_req_addr)
    `SHOW(mem_row3_rsp_ready)
    `SHOW(mem_col3_req_valid)
    `SHOW(mem_col3_req_tag)
    `SHOW(mem_col3_req_addr)
    `SHOW(mem_col3_rsp_ready)
    `SHOW(ft_out)
    `SHOW(scan_out)
  endtask

  initial begin
    hold_idle();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;

    // both resets asserted, then released between edges
    repeat (RESET_CYCLES)
      @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("released %0t", $realtime);
    repeat (SETTLE_CYCLES)
      @(posedge clk);

    // outputs just ahead of each rising clk edge
    for (cycle = 0; cycle < JUDGE_CYCLES; cycle++) begin
      #0.9;
      show_outputs();
      @(posedge clk);
    end
    $display("reset done");
    $finish;
  end

endmodule
