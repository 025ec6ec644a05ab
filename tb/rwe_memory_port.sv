`timescale 1ns/1ps

module rwe_memory_port #(
  parameter int          WIDTH  = 64,
  parameter bit          COLUMN = 1'b0,
  parameter logic [63:0] SEED   = 64'h1
) (
  input  logic             clk,
  input  logic             axil_clk,
  input  logic             active,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [6:0]       req_tag,
  input  logic [39:0]      req_addr,
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [6:0]       rsp_tag,
  output logic [WIDTH-1:0] rsp_data,

  input  int               latency_min,
  input  int               latency_max,
  input  int               busy_permille,
  input  int               busy_length,
  input  int               gap_permille,
  input  logic             hold,
  input  int               inject_requests,
  input  logic             inject_on_rise,

  output int               outstanding,
  output int               injected_on_rise,
  output int               injected_on_fall
);

  localparam int TAGS = 128;

  import rwe_tb_pkg::*;

  logic [63:0]      random_state;
  longint           now;
  bit               pending [TAGS];
  bit               offered [TAGS];
  longint           due [TAGS];
  longint           answered [TAGS];
  logic [WIDTH-1:0] data [TAGS];
  bit               offering_injected;
  int               injected_started;
  int               busy_left;

  initial begin
    random_state = SEED;
    now = 0;
    foreach (pending[i]) begin
      pending[i] = 1'b0;
      offered[i] = 1'b0;
      due[i] = 0;
      answered[i] = -100;
    end
    offering_injected = 1'b0;
    busy_left = 0;
    outstanding = 0;
    injected_on_rise = 0;
    injected_on_fall = 0;
    injected_started = 0;
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag = 7'd0;
    rsp_data = '0;
  end

  // draws update random_state in place, because when it was passed to the
  // package functions as an inout argument, it became a local of the clocked
  // block under Verilator 5.046 and restarted from 0 in every cycle
  function automatic logic [63:0] draw();
    random_state = random_state + 64'h9E3779B97F4A7C15;
    return mix64(random_state);
  endfunction

  function automatic int unsigned draw_below(input int unsigned bound);
    logic [63:0] value;
    value = draw();
    if (bound == 0)
      return 0;
    return int'(value[31:0] % bound);
  endfunction

  function automatic int draw_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(draw_below(high - low + 1));
  endfunction

  function automatic logic [WIDTH-1:0] lookup(input logic [39:0] address);
    if (COLUMN) begin
      if (!is_column(address))
        fail($sformatf("%m: column read of entry %h, which is not in the graph", address));
      return WIDTH'(column_entry(address));
    end
    if (!is_vertex(address))
      fail($sformatf("%m: row read of vertex %h, which is not in the graph", address));
    return WIDTH'(row_entry(address));
  endfunction

  // an unexpected tag must stay clear of any tag the lane may be handing out,
  // so the highest tag that is neither outstanding nor recently answered is
  // chosen, because free tags are handed out lowest first
  function automatic int unexpected_tag();
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (pending[tag] || now - answered[tag] < 16)
        continue;
      if (req_valid && req_tag == 7'(tag))
        continue;
      return tag;
    end
    return -1;
  endfunction

  function automatic int ready_response();
    int ready_count;
    int choice;
    ready_count = 0;
    for (int tag = 0; tag < TAGS; tag++)
      if (pending[tag] && !offered[tag] && due[tag] <= now + 1)
        ready_count++;
    if (ready_count == 0)
      return -1;
    choice = int'(draw_below(ready_count));
    for (int tag = 0; tag < TAGS; tag++)
      if (pending[tag] && !offered[tag] && due[tag] <= now + 1) begin
        if (choice == 0)
          return tag;
        choice--;
      end
    return -1;
  endfunction

  always @(posedge clk) begin
    int tag;
    now++;

    // response taken
    if (rsp_valid && rsp_ready) begin
      if (offering_injected) begin
        if (axil_clk)
          injected_on_rise++;
        else
          injected_on_fall++;
      end else begin
        pending[rsp_tag] = 1'b0;
        offered[rsp_tag] = 1'b0;
        answered[rsp_tag] = now;
        outstanding--;
      end
      offering_injected = 1'b0;
    end

    // request taken
    if (req_valid && req_ready) begin
      if (pending[req_tag])
        fail($sformatf("%m: request with tag %0d, which is still outstanding (%0d reads outstanding)",
                       req_tag, outstanding));
      if (offering_injected && rsp_valid && rsp_tag == req_tag)
        fail($sformatf("%m: tag %0d requested while an unexpected response with it waits", req_tag));
      pending[req_tag] = 1'b1;
      offered[req_tag] = 1'b0;
      due[req_tag] = now + longint'(draw_range(latency_min, latency_max));
      data[req_tag] = lookup(req_addr);
      outstanding++;
    end

    // next response
    if (!(rsp_valid && !rsp_ready)) begin
      tag = -1;
      if (injected_started < inject_requests && axil_clk != inject_on_rise && outstanding <= 120) begin
        tag = unexpected_tag();
        if (tag >= 0) begin
          injected_started++;
          offering_injected = 1'b1;
          rsp_valid <= 1'b1;
          rsp_tag <= 7'(tag);
          rsp_data <= WIDTH'({4{draw()}});
        end
      end
      if (tag < 0) begin
        if (!hold && int'(draw_below(1000)) >= gap_permille)
          tag = ready_response();
        if (tag >= 0) begin
          offered[tag] = 1'b1;
          rsp_valid <= 1'b1;
          rsp_tag <= 7'(tag);
          rsp_data <= data[tag];
        end else begin
          rsp_valid <= 1'b0;
        end
      end
    end

    // request back-pressure
    if (busy_left > 0)
      busy_left--;
    else if (int'(draw_below(1000)) < busy_permille)
      busy_left = draw_range(1, busy_length);
    req_ready <= active && (busy_left == 0) && (outstanding < TAGS);
  end

endmodule
