`timescale 1ns/1ps

module rwe_tb;

  import rwe_tb_pkg::*;

  localparam logic [11:0] ID              = 12'h000;
  localparam logic [11:0] CONTROL         = 12'h004;
  localparam logic [11:0] SEED_LO         = 12'h008;
  localparam logic [11:0] SEED_HI         = 12'h00C;
  localparam logic [11:0] WALKER_LIMIT    = 12'h010;
  localparam logic [11:0] RETRY_LIMIT     = 12'h014;
  localparam logic [11:0] STATUS          = 12'h018;
  localparam logic [11:0] QUERIES         = 12'h020;
  localparam logic [11:0] WALKS           = 12'h024;
  localparam logic [11:0] UNEXPECTED_TAGS = 12'h028;
  localparam logic [11:0] PARITY_ERRORS   = 12'h02C;
  localparam logic [11:0] STEPS           = 12'h100;
  localparam logic [11:0] ROW_READS       = 12'h104;
  localparam logic [11:0] COLUMN_READS    = 12'h108;
  localparam logic [11:0] CACHE_HITS      = 12'h10C;
  localparam logic [11:0] REJECTIONS      = 12'h110;

  localparam logic [31:0] ID_VALUE  = 32'h52574531;
  localparam logic [1:0]  OKAY      = 2'b00;
  localparam logic [1:0]  SLVERR    = 2'b10;
  localparam int          LOOP_BOUND = 7;
  localparam int          DRAIN_CYCLES = 1024;

  localparam logic [11:0] COUNTER_ADDRESSES [24] = '{
    12'h020, 12'h024, 12'h028, 12'h02C,
    12'h100, 12'h104, 12'h108, 12'h10C, 12'h110,
    12'h120, 12'h124, 12'h128, 12'h12C, 12'h130,
    12'h140, 12'h144, 12'h148, 12'h14C, 12'h150,
    12'h160, 12'h164, 12'h168, 12'h16C, 12'h170
  };
  localparam logic [11:0] UNMAPPED_ADDRESSES [12] = '{
    12'h01C, 12'h030, 12'h0FC, 12'h114, 12'h11C, 12'h180,
    12'hFFC, 12'h001, 12'h006, 12'h00B, 12'h103, 12'h1F0
  };

  // clocks and resets
  real         period_ns;
  logic        clk;
  logic        axil_clk;
  logic        rst_n;
  logic        axil_rst_n;
  longint      cycle;
  longint      axil_cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    axil_clk = 1'b0;
    cycle = 0;
    axil_cycle = 0;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      if (!axil_clk)
        axil_cycle++;
      axil_clk = !axil_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // design ports
  logic          s_query_tvalid;
  logic          s_query_tready;
  logic [63:0]   s_query_tdata;
  logic          m_path_tvalid;
  logic          m_path_tready;
  logic [255:0]  m_path_tdata;
  logic [31:0]   m_path_tkeep;
  logic          m_path_tlast;

  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [11:0]   s_axil_awaddr;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [11:0]   s_axil_araddr;
  logic          s_axil_rvalid;
  logic          s_axil_rready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;

  logic [3:0]    row_req_valid;
  logic [3:0]    row_req_ready;
  logic [6:0]    row_req_tag [4];
  logic [39:0]   row_req_addr [4];
  logic [3:0]    row_rsp_valid;
  logic [3:0]    row_rsp_ready;
  logic [6:0]    row_rsp_tag [4];
  logic [63:0]   row_rsp_data [4];
  logic [3:0]    column_req_valid;
  logic [3:0]    column_req_ready;
  logic [6:0]    column_req_tag [4];
  logic [39:0]   column_req_addr [4];
  logic [3:0]    column_rsp_valid;
  logic [3:0]    column_rsp_ready;
  logic [6:0]    column_rsp_tag [4];
  logic [127:0]  column_rsp_data [4];

  logic [575:0]  ft_in;
  logic [575:0]  ft_out;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  rwe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_query_tvalid (s_query_tvalid),
    .s_query_tready (s_query_tready),
    .s_query_tdata  (s_query_tdata),
    .m_path_tvalid  (m_path_tvalid),
    .m_path_tready  (m_path_tready),
    .m_path_tdata   (m_path_tdata),
    .m_path_tkeep   (m_path_tkeep),
    .m_path_tlast   (m_path_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .mem_row0_req_valid (row_req_valid[0]),
    .mem_row0_req_ready (row_req_ready[0]),
    .mem_row0_req_tag   (row_req_tag[0]),
    .mem_row0_req_addr  (row_req_addr[0]),
    .mem_row0_rsp_valid (row_rsp_valid[0]),
    .mem_row0_rsp_ready (row_rsp_ready[0]),
    .mem_row0_rsp_tag   (row_rsp_tag[0]),
    .mem_row0_rsp_data  (row_rsp_data[0]),
    .mem_col0_req_valid (column_req_valid[0]),
    .mem_col0_req_ready (column_req_ready[0]),
    .mem_col0_req_tag   (column_req_tag[0]),
    .mem_col0_req_addr  (column_req_addr[0]),
    .mem_col0_rsp_valid (column_rsp_valid[0]),
    .mem_col0_rsp_ready (column_rsp_ready[0]),
    .mem_col0_rsp_tag   (column_rsp_tag[0]),
    .mem_col0_rsp_data  (column_rsp_data[0]),
    .mem_row1_req_valid (row_req_valid[1]),
    .mem_row1_req_ready (row_req_ready[1]),
    .mem_row1_req_tag   (row_req_tag[1]),
    .mem_row1_req_addr  (row_req_addr[1]),
    .mem_row1_rsp_valid (row_rsp_valid[1]),
    .mem_row1_rsp_ready (row_rsp_ready[1]),
    .mem_row1_rsp_tag   (row_rsp_tag[1]),
    .mem_row1_rsp_data  (row_rsp_data[1]),
    .mem_col1_req_valid (column_req_valid[1]),
    .mem_col1_req_ready (column_req_ready[1]),
    .mem_col1_req_tag   (column_req_tag[1]),
    .mem_col1_req_addr  (column_req_addr[1]),
    .mem_col1_rsp_valid (column_rsp_valid[1]),
    .mem_col1_rsp_ready (column_rsp_ready[1]),
    .mem_col1_rsp_tag   (column_rsp_tag[1]),
    .mem_col1_rsp_data  (column_rsp_data[1]),
    .mem_row2_req_valid (row_req_valid[2]),
    .mem_row2_req_ready (row_req_ready[2]),
    .mem_row2_req_tag   (row_req_tag[2]),
    .mem_row2_req_addr  (row_req_addr[2]),
    .mem_row2_rsp_valid (row_rsp_valid[2]),
    .mem_row2_rsp_ready (row_rsp_ready[2]),
    .mem_row2_rsp_tag   (row_rsp_tag[2]),
    .mem_row2_rsp_data  (row_rsp_data[2]),
    .mem_col2_req_valid (column_req_valid[2]),
    .mem_col2_req_ready (column_req_ready[2]),
    .mem_col2_req_tag   (column_req_tag[2]),
    .mem_col2_req_addr  (column_req_addr[2]),
    .mem_col2_rsp_valid (column_rsp_valid[2]),
    .mem_col2_rsp_ready (column_rsp_ready[2]),
    .mem_col2_rsp_tag   (column_rsp_tag[2]),
    .mem_col2_rsp_data  (column_rsp_data[2]),
    .mem_row3_req_valid (row_req_valid[3]),
    .mem_row3_req_ready (row_req_ready[3]),
    .mem_row3_req_tag   (row_req_tag[3]),
    .mem_row3_req_addr  (row_req_addr[3]),
    .mem_row3_rsp_valid (row_rsp_valid[3]),
    .mem_row3_rsp_ready (row_rsp_ready[3]),
    .mem_row3_rsp_tag   (row_rsp_tag[3]),
    .mem_row3_rsp_data  (row_rsp_data[3]),
    .mem_col3_req_valid (column_req_valid[3]),
    .mem_col3_req_ready (column_req_ready[3]),
    .mem_col3_req_tag   (column_req_tag[3]),
    .mem_col3_req_addr  (column_req_addr[3]),
    .mem_col3_rsp_valid (column_rsp_valid[3]),
    .mem_col3_rsp_ready (column_rsp_ready[3]),
    .mem_col3_rsp_tag   (column_rsp_tag[3]),
    .mem_col3_rsp_data  (column_rsp_data[3]),
    .ft_in          (ft_in),
    .ft_out         (ft_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // memory ports: index lane for the row port, 4 + lane for the column port
  int   latency_min [8];
  int   latency_max [8];
  int   busy_permille [8];
  int   busy_length [8];
  int   gap_permille [8];
  logic hold [8];
  int   inject_requests [8];
  logic inject_on_rise [8];
  int   outstanding [8];
  int   injected_on_rise [8];
  int   injected_on_fall [8];

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    rwe_memory_port #(
      .WIDTH  (64),
      .COLUMN (1'b0),
      .SEED   (64'h5EED_0000 + lane)
    ) row_port (
      .clk              (clk),
      .axil_clk         (axil_clk),
      .active           (judging),
      .req_valid        (row_req_valid[lane]),
      .req_ready        (row_req_ready[lane]),
      .req_tag          (row_req_tag[lane]),
      .req_addr         (row_req_addr[lane]),
      .rsp_valid        (row_rsp_valid[lane]),
      .rsp_ready        (row_rsp_ready[lane]),
      .rsp_tag          (row_rsp_tag[lane]),
      .rsp_data         (row_rsp_data[lane]),
      .latency_min      (latency_min[lane]),
      .latency_max      (latency_max[lane]),
      .busy_permille    (busy_permille[lane]),
      .busy_length      (busy_length[lane]),
      .gap_permille     (gap_permille[lane]),
      .hold             (hold[lane]),
      .inject_requests  (inject_requests[lane]),
      .inject_on_rise   (inject_on_rise[lane]),
      .outstanding      (outstanding[lane]),
      .injected_on_rise (injected_on_rise[lane]),
      .injected_on_fall (injected_on_fall[lane])
    );

    rwe_memory_port #(
      .WIDTH  (128),
      .COLUMN (1'b1),
      .SEED   (64'hC01_0000 + lane)
    ) column_port (
      .clk              (clk),
      .axil_clk         (axil_clk),
      .active           (judging),
      .req_valid        (column_req_valid[lane]),
      .req_ready        (column_req_ready[lane]),
      .req_tag          (column_req_tag[lane]),
      .req_addr         (column_req_addr[lane]),
      .rsp_valid        (column_rsp_valid[lane]),
      .rsp_ready        (column_rsp_ready[lane]),
      .rsp_tag          (column_rsp_tag[lane]),
      .rsp_data         (column_rsp_data[lane]),
      .latency_min      (latency_min[4 + lane]),
      .latency_max      (latency_max[4 + lane]),
      .busy_permille    (busy_permille[4 + lane]),
      .busy_length      (busy_length[4 + lane]),
      .gap_permille     (gap_permille[4 + lane]),
      .hold             (hold[4 + lane]),
      .inject_requests  (inject_requests[4 + lane]),
      .inject_on_rise   (inject_on_rise[4 + lane]),
      .outstanding      (outstanding[4 + lane]),
      .injected_on_rise (injected_on_rise[4 + lane]),
      .injected_on_fall (injected_on_fall[4 + lane])
    );
  end

  // bench state
  string       test_name;
  logic [63:0] random_state;
  longint      watchdog_limit;

  logic [63:0] register_seed;
  logic [7:0]  register_retry;
  logic [63:0] core_seed;
  logic [7:0]  core_retry;

  walker_t     walk_state [4096];
  bit          walk_active [4096];
  logic [63:0] walk_seed [4096];
  logic [7:0]  walk_retry [4096];
  int          walk_lane [4096];
  int          walks_active;
  logic [11:0] free_tags [$];

  logic [63:0] query_queue [$];
  int          query_gap_permille;
  int          path_busy_permille;
  int          path_busy_length;
  int          path_busy_left;
  bit          path_block;

  bit          feeding;
  int          feed_length_min;
  int          feed_length_max;
  int          feed_modes;
  int          feed_special_permille;
  int          feed_backlog;

  // counts since the last core reset
  longint      queries_taken;
  longint      walks_completed;
  longint      records_lane [4];
  longint      steps_lane [4];
  longint      draws_lane [4];
  longint      row_reads_lane [4];
  longint      column_reads_lane [4];
  longint      beats_taken;
  longint      steps_total;
  bit          check_unexpected;

  // port pressure since the last clear
  int          outstanding_peak [8];
  int          requests_refused [8];

  // golden case
  localparam int GOLDEN_WORDS = 1024;
  logic [63:0]  golden_settings [6];
  logic [63:0]  golden_rows [GOLDEN_WORDS];
  logic [127:0] golden_columns [GOLDEN_WORDS];
  logic [63:0]  golden_queries [GOLDEN_WORDS];
  logic [63:0]  golden_expected [GOLDEN_WORDS];
  bit           collect_records;
  logic [63:0]  collected [4096][$];

  // single walker checks
  bit          single_walker;
  walker_t     track_walker;
  logic [63:0] track_seed;
  logic [7:0]  track_retry;
  logic [39:0] track_addresses [$];
  int          track_responses;
  bit          track_continues;
  logic [39:0] track_next_vertex;
  bit          loop_armed;
  longint      loop_start;
  logic [39:0] loop_vertex;
  int          loop_worst;
  int          loop_samples;

  // reset windows
  // the memory ports and the path stream take nothing until the first reset
  // has reached the design, because gate-level runs start from random state
  bit          judging;
  int          core_low_edges;
  int          core_high_edges;
  int          core_release_low_edges;
  int          axil_low_edges;
  int          axil_high_edges;
  int          axil_release_low_edges;
  bit          read_outstanding;
  bit          write_address_taken;
  bit          write_data_taken;
  bit          read_held;
  bit          write_held;
  logic [33:0] read_held_value;
  logic [1:0]  write_held_value;
  logic [575:0] ft_history [2];

  // walk reference
  function automatic logic [63:0] make_query(input logic [39:0] vertex, input int length, input int mode);
    logic [11:0] tag;
    if (free_tags.size() == 0)
      fail("bench ran out of query tags");
    tag = free_tags.pop_front();
    return {2'(mode), tag, 10'(length), vertex};
  endfunction

  function automatic void claim_tag(input logic [11:0] tag);
    foreach (free_tags[i])
      if (free_tags[i] == tag) begin
        free_tags.delete(i);
        return;
      end
    fail($sformatf("query tag %0d is not free", tag));
  endfunction

  function automatic logic [39:0] random_vertex();
    return vertices[random_below(random_state, vertices.size())];
  endfunction

  function automatic logic [39:0] zero_degree_vertex();
    logic [39:0] vertex;
    for (int attempt = 0; attempt < 200; attempt++) begin
      vertex = random_vertex();
      if (row_entry(vertex)[63:40] == 24'd0)
        return vertex;
    end
    return random_vertex();
  endfunction

  function automatic int random_mode(input int modes);
    int mode;
    do
      mode = int'(random_below(random_state, 4));
    while (!modes[mode]);
    return mode;
  endfunction

  // modes is a mask of modes 0 to 3, and a special query has length 0,
  // mode 3, a degree-0 start or an extreme row
  function automatic logic [63:0] random_query(input int length_min, input int length_max,
                                               input int modes, input int special_permille);
    logic [39:0] vertex;
    int length;
    int mode;
    vertex = random_vertex();
    length = random_range(random_state, length_min, length_max);
    mode = random_mode(modes);
    if (int'(random_below(random_state, 1000)) < special_permille)
      case (random_below(random_state, 5))
        0: length = 0;
        1: mode = 3;
        2: vertex = zero_degree_vertex();
        3: if (is_vertex(40'hFF_FFFF_FFFF)) vertex = 40'hFF_FFFF_FFFF;
        default: if (is_vertex(40'hFF_FFFF_FF00)) vertex = 40'hFF_FFFF_FF00;
      endcase
    return make_query(vertex, length, mode);
  endfunction

  function automatic void plan_step();
    walker_t after;
    logic [63:0] record;
    int draws;
    bit finished;
    after = track_walker;
    walk_step(track_seed, track_retry, after, record, draws, finished);
    track_addresses.delete();
    for (int attempt = 0; attempt < draws; attempt++)
      track_addresses.push_back(draw_address(track_seed, track_walker, attempt));
    track_responses = draws;
    track_continues = !finished;
    track_next_vertex = after.vertex;
    track_walker = after;
  endfunction

  function automatic void start_walk(input logic [63:0] query);
    logic [11:0] tag;
    tag = query[61:50];
    if (walk_active[tag])
      fail($sformatf("cycle %0d: query tag %0d taken while its walk is in flight", cycle, tag));
    walk_state[tag] = '{vertex: query[39:0], remaining: query[49:40], tag: tag, mode: query[63:62]};
    walk_active[tag] = 1'b1;
    walk_seed[tag] = core_seed;
    walk_retry[tag] = core_retry;
    walk_lane[tag] = -1;
    walks_active++;
    queries_taken++;
    if (single_walker) begin
      if (walks_active != 1)
        fail("single walker check with more than one walk in flight");
      track_walker = walk_state[tag];
      track_seed = core_seed;
      track_retry = core_retry;
      plan_step();
    end
  endfunction

  function automatic void check_record(input int lane, input logic [63:0] record);
    logic [11:0] tag;
    logic [63:0] expected;
    int draws;
    bit finished;
    tag = record[51:40];
    if (!walk_active[tag]) begin
      fail($sformatf("cycle %0d: lane %0d record %h has tag %0d, which has no walk in flight",
                     cycle, lane, record, tag));
      return;
    end
    if (walk_lane[tag] < 0)
      walk_lane[tag] = lane;
    else if (walk_lane[tag] != lane)
      fail($sformatf("cycle %0d: walk %0d moved from lane %0d to lane %0d", cycle, tag, walk_lane[tag], lane));
    walk_step(walk_seed[tag], walk_retry[tag], walk_state[tag], expected, draws, finished);
    if (record !== expected)
      fail($sformatf("cycle %0d: lane %0d walk %0d record %h, expected %h (vertex %h tag %0d remaining %0d abnormal %b last %b)",
                     cycle, lane, tag, record, expected, expected[39:0], expected[51:40], expected[61:52],
                     expected[62], expected[63]));
    if (collect_records)
      collected[tag].push_back(record);
    records_lane[lane]++;
    draws_lane[lane] += draws;
    if (!expected[62]) begin
      steps_lane[lane]++;
      steps_total++;
    end
    if (finished) begin
      walk_active[tag] = 1'b0;
      walks_active--;
      walks_completed++;
      free_tags.push_back(tag);
    end
  endfunction

  function automatic void drop_walks();
    for (int tag = 0; tag < 4096; tag++)
      if (walk_active[tag]) begin
        walk_active[tag] = 1'b0;
        free_tags.push_back(12'(tag));
      end
    walks_active = 0;
  endfunction

  function automatic void clear_counts();
    queries_taken = 0;
    walks_completed = 0;
    for (int lane = 0; lane < 4; lane++) begin
      records_lane[lane] = 0;
      steps_lane[lane] = 0;
      draws_lane[lane] = 0;
      row_reads_lane[lane] = 0;
      column_reads_lane[lane] = 0;
    end
  endfunction

  function automatic longint total_reads();
    longint total;
    total = 0;
    for (int lane = 0; lane < 4; lane++)
      total += row_reads_lane[lane] + column_reads_lane[lane];
    return total;
  endfunction

  function automatic int injected_total();
    int total;
    total = 0;
    for (int port = 0; port < 8; port++)
      total += injected_on_rise[port] + injected_on_fall[port];
    return total;
  endfunction

  function automatic void report_state();
    $display("cycle %0d: %0d walks in flight, %0d queries queued, query valid %b ready %b, path valid %b ready %b",
             cycle, walks_active, query_queue.size(), s_query_tvalid, s_query_tready, m_path_tvalid, m_path_tready);
    $display("reads outstanding on row ports %0d %0d %0d %0d, column ports %0d %0d %0d %0d",
             outstanding[0], outstanding[1], outstanding[2], outstanding[3],
             outstanding[4], outstanding[5], outstanding[6], outstanding[7]);
  endfunction

  // query stream
  always @(posedge clk) begin
    if (s_query_tvalid && s_query_tready) begin
      start_walk(s_query_tdata);
      void'(query_queue.pop_front());
      s_query_tvalid <= 1'b0;
    end
    if (!rst_n) begin
      s_query_tvalid <= 1'b0;
    end else if (!(s_query_tvalid && !s_query_tready)) begin
      if (query_queue.size() > 0 && int'(random_below(random_state, 1000)) >= query_gap_permille) begin
        s_query_tvalid <= 1'b1;
        s_query_tdata <= query_queue[0];
      end else begin
        s_query_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk)
    if (feeding && query_queue.size() < feed_backlog && free_tags.size() > 0)
      query_queue.push_back(random_query(feed_length_min, feed_length_max, feed_modes, feed_special_permille));

  // path stream
  always @(posedge clk) begin
    logic [63:0] record;
    logic [7:0] keep;
    bit any_last;
    if (m_path_tvalid && m_path_tready) begin
      any_last = 1'b0;
      if (m_path_tkeep == 32'b0)
        fail($sformatf("cycle %0d: empty path beat", cycle));
      for (int lane = 0; lane < 4; lane++) begin
        record = m_path_tdata[64 * lane +: 64];
        keep = m_path_tkeep[8 * lane +: 8];
        if (keep == 8'hFF) begin
          check_record(lane, record);
          any_last |= record[63];
        end else if (keep != 8'h00) begin
          fail($sformatf("cycle %0d: slot %0d tkeep %b", cycle, lane, keep));
        end else if (record != 64'b0) begin
          fail($sformatf("cycle %0d: empty slot %0d carries %h", cycle, lane, record));
        end
      end
      if (m_path_tlast != any_last)
        fail($sformatf("cycle %0d: tlast %b with last bits %b", cycle, m_path_tlast, any_last));
      beats_taken++;
    end

    if (path_busy_left > 0)
      path_busy_left--;
    else if (int'(random_below(random_state, 1000)) < path_busy_permille)
      path_busy_left = random_range(random_state, 1, path_busy_length);
    m_path_tready <= judging && !path_block && path_busy_left == 0;
  end

  // memory requests, loop latency and the core reset windows
  always @(posedge clk) begin
    bit found;
    bit quiet;

    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0)
        core_release_low_edges = core_low_edges;
      core_high_edges++;
      core_low_edges = 0;
    end

    quiet = (!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges == 1 && core_release_low_edges >= 3);
    if (quiet)
      judging = 1'b1;
    if (quiet && (s_query_tready || m_path_tvalid || row_req_valid != 4'b0 || row_rsp_ready != 4'b0 ||
                  column_req_valid != 4'b0 || column_rsp_ready != 4'b0))
      fail($sformatf("cycle %0d: core port active in reset (query ready %b, path valid %b, row %b/%b, column %b/%b)",
                     cycle, s_query_tready, m_path_tvalid, row_req_valid, row_rsp_ready,
                     column_req_valid, column_rsp_ready));

    // walks in flight are dropped once the reset has been seen
    if (rst_n && core_high_edges == 1) begin
      drop_walks();
      clear_counts();
      single_walker = 1'b0;
      loop_armed = 1'b0;
    end

    if (rst_n && core_high_edges <= DRAIN_CYCLES) begin
      if (s_query_tready || row_req_valid != 4'b0 || column_req_valid != 4'b0)
        fail($sformatf("cycle %0d: query ready %b, row requests %b, column requests %b during the drain after a core reset",
                       cycle, s_query_tready, row_req_valid, column_req_valid));
      if (core_high_edges == DRAIN_CYCLES)
        for (int port = 0; port < 8; port++)
          if (outstanding[port] != 0)
            fail($sformatf("cycle %0d: port %0d still has %0d reads from before the core reset",
                           cycle, port, outstanding[port]));
    end

    if (single_walker && loop_armed) begin
      found = 1'b0;
      for (int lane = 0; lane < 4; lane++)
        if (row_req_valid[lane]) begin
          found = 1'b1;
          if (row_req_addr[lane] != loop_vertex)
            fail($sformatf("cycle %0d: lane %0d row request for %h, expected %h", cycle, lane,
                           row_req_addr[lane], loop_vertex));
        end
      if (found) begin
        loop_armed = 1'b0;
        loop_samples++;
        if (int'(cycle - loop_start) > loop_worst)
          loop_worst = int'(cycle - loop_start);
      end else if (cycle - loop_start >= LOOP_BOUND) begin
        fail($sformatf("cycle %0d: no row request for %h within %0d cycles of the column response",
                       cycle, loop_vertex, LOOP_BOUND));
        loop_armed = 1'b0;
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (row_req_valid[lane] && row_req_ready[lane])
        row_reads_lane[lane]++;
      if (column_req_valid[lane] && column_req_ready[lane]) begin
        column_reads_lane[lane]++;
        if (single_walker) begin
          if (track_addresses.size() == 0)
            fail($sformatf("cycle %0d: lane %0d column request %h not in the walk", cycle, lane,
                           column_req_addr[lane]));
          else if (track_addresses.pop_front() != column_req_addr[lane])
            fail($sformatf("cycle %0d: lane %0d column request %h, wrong index", cycle, lane,
                           column_req_addr[lane]));
        end
      end
      if (single_walker && column_rsp_valid[lane] && column_rsp_ready[lane]) begin
        track_responses--;
        if (track_responses == 0 && track_continues) begin
          loop_armed = 1'b1;
          loop_start = cycle;
          loop_vertex = track_next_vertex;
          plan_step();
        end
      end
    end
  end

  // port pressure
  always @(posedge clk)
    for (int lane = 0; lane < 4; lane++) begin
      if (row_req_valid[lane] && !row_req_ready[lane])
        requests_refused[lane]++;
      if (column_req_valid[lane] && !column_req_ready[lane])
        requests_refused[4 + lane]++;
      for (int port = lane; port < 8; port += 4)
        if (outstanding[port] > outstanding_peak[port])
          outstanding_peak[port] = outstanding[port];
    end

  function automatic void clear_pressure();
    for (int port = 0; port < 8; port++) begin
      outstanding_peak[port] = 0;
      requests_refused[port] = 0;
    end
  endfunction

  // control port reset windows and protocol
  always @(posedge axil_clk) begin
    bit quiet;

    if (!axil_rst_n) begin
      axil_low_edges++;
      axil_high_edges = 0;
    end else begin
      if (axil_high_edges == 0)
        axil_release_low_edges = axil_low_edges;
      axil_high_edges++;
      axil_low_edges = 0;
    end

    quiet = (!axil_rst_n && axil_low_edges >= 3) ||
            (axil_rst_n && axil_high_edges == 1 && axil_release_low_edges >= 3);
    if (quiet && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid))
      fail($sformatf("cycle %0d: control port active in reset (aw %b w %b b %b ar %b r %b)", cycle,
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));

    if (!axil_rst_n) begin
      read_outstanding = 1'b0;
      write_address_taken = 1'b0;
      write_data_taken = 1'b0;
      read_held = 1'b0;
      write_held = 1'b0;
    end else if (axil_high_edges > 1) begin
      if (read_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != read_held_value))
        fail($sformatf("cycle %0d: read response changed before it was taken", cycle));
      if (write_held && (!s_axil_bvalid || s_axil_bresp != write_held_value))
        fail($sformatf("cycle %0d: write response changed before it was taken", cycle));
      if (s_axil_rvalid && !read_outstanding)
        fail($sformatf("cycle %0d: read response without a read", cycle));
      if (s_axil_bvalid && !(write_address_taken && write_data_taken))
        fail($sformatf("cycle %0d: write response before its address and data were taken", cycle));
      if (s_axil_rvalid && s_axil_rready)
        read_outstanding = 1'b0;
      if (s_axil_bvalid && s_axil_bready) begin
        write_address_taken = 1'b0;
        write_data_taken = 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready)
        read_outstanding = 1'b1;
      if (s_axil_awvalid && s_axil_awready)
        write_address_taken = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        write_data_taken = 1'b1;
      read_held = s_axil_rvalid && !s_axil_rready;
      read_held_value = {s_axil_rresp, s_axil_rdata};
      write_held = s_axil_bvalid && !s_axil_bready;
      write_held_value = s_axil_bresp;
    end
  end

  // feedthrough
  always @(posedge clk) begin
    logic [575:0] value;
    if (cycle > 3 && ft_out !== ft_history[1])
      fail($sformatf("cycle %0d: ft_out differs from ft_in of two cycles before", cycle));
    ft_history[1] = ft_history[0];
    ft_history[0] = ft_in;
    for (int word = 0; word < 9; word++)
      value[64 * word +: 64] = next_random(random_state);
    ft_in <= value;
  end

  // watchdog
  always @(posedge clk)
    if (cycle > watchdog_limit) begin
      report_state();
      fail($sformatf("watchdog: run still going at cycle %0d (%0d walks in flight, %0d queries queued)",
                     cycle, walks_active, query_queue.size()));
      $finish;
    end

  // control port master
  // nonblocking assignments in tasks act as blocking ones under Verilator, so
  // the channels are driven from always blocks and the tasks only hand them work
  bit          read_start;
  bit          read_done;
  int          read_step;
  int          read_delay;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  longint      read_taken;

  bit          write_start;
  bit          write_done;
  int          write_step;
  int          write_order;
  int          address_delay;
  int          data_delay;
  int          response_delay;
  bit          address_sent;
  bit          data_sent;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  longint      write_taken;

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= 1'b0;
      if (read_step != 0) begin
        read_response = 2'b11;
        read_done = 1'b1;
      end
      read_step = 0;
    end else begin
      case (read_step)
        0:
          if (read_start) begin
            read_start = 1'b0;
            s_axil_arvalid <= 1'b1;
            s_axil_araddr <= read_address;
            read_step = 1;
          end
        1:
          if (s_axil_arvalid && s_axil_arready) begin
            read_taken = axil_cycle;
            s_axil_arvalid <= 1'b0;
            read_delay = int'(random_below(random_state, 3));
            s_axil_rready <= (read_delay == 0);
            read_step = 2;
          end
        default: begin
          if (s_axil_rready && s_axil_rvalid) begin
            read_data = s_axil_rdata;
            read_response = s_axil_rresp;
            s_axil_rready <= 1'b0;
            read_done = 1'b1;
            read_step = 0;
          end else begin
            if (read_delay > 0)
              read_delay--;
            s_axil_rready <= (read_delay == 0);
          end
        end
      endcase
    end
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      if (write_step != 0) begin
        write_response = 2'b11;
        write_done = 1'b1;
      end
      write_step = 0;
    end else begin
      case (write_step)
        0:
          if (write_start) begin
            write_start = 1'b0;
            address_delay = (write_order == 2) ? random_range(random_state, 1, 3) : 0;
            data_delay = (write_order == 1) ? random_range(random_state, 1, 3) : 0;
            address_sent = 1'b0;
            data_sent = 1'b0;
            write_step = 1;
          end
        1: begin
          if (s_axil_awvalid && s_axil_awready) begin
            s_axil_awvalid <= 1'b0;
            address_sent = 1'b1;
            write_taken = axil_cycle;
          end
          if (s_axil_wvalid && s_axil_wready) begin
            s_axil_wvalid <= 1'b0;
            data_sent = 1'b1;
            write_taken = axil_cycle;
          end
          if (address_sent && data_sent) begin
            response_delay = int'(random_below(random_state, 3));
            s_axil_bready <= (response_delay == 0);
            write_step = 2;
          end
        end
        default: begin
          if (s_axil_bready && s_axil_bvalid) begin
            write_response = s_axil_bresp;
            s_axil_bready <= 1'b0;
            write_done = 1'b1;
            write_step = 0;
          end else begin
            if (response_delay > 0)
              response_delay--;
            s_axil_bready <= (response_delay == 0);
          end
        end
      endcase

      // address and data go out after their own delays
      if (write_step == 1) begin
        if (!address_sent && !s_axil_awvalid) begin
          if (address_delay == 0) begin
            s_axil_awvalid <= 1'b1;
            s_axil_awaddr <= write_address;
          end else begin
            address_delay--;
          end
        end
        if (!data_sent && !s_axil_wvalid) begin
          if (data_delay == 0) begin
            s_axil_wvalid <= 1'b1;
            s_axil_wdata <= write_data;
            s_axil_wstrb <= write_strobe;
          end else begin
            data_delay--;
          end
        end
      end
    end
  end

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] response, output longint taken);
    read_address = address;
    read_done = 1'b0;
    read_start = 1'b1;
    wait (read_done);
    data = read_data;
    response = read_response;
    taken = read_taken;
  endtask

  // order 0 presents AW and W together, 1 AW first, 2 W first
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, output logic [1:0] response, output longint taken);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_done = 1'b0;
    write_start = 1'b1;
    wait (write_done);
    response = write_response;
    taken = write_taken;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    longint taken;
    axil_write(address, data, 4'hF, int'(random_below(random_state, 3)), response, taken);
    if (response != OKAY)
      fail($sformatf("cycle %0d: write of %h to %h gave response %b", cycle, data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint taken;
    axil_read(address, data, response, taken);
    if (response != OKAY)
      fail($sformatf("cycle %0d: read of %h gave response %b", cycle, address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("cycle %0d: %s: register %h reads %h, expected %h (mask %h)", cycle, what, address,
                     value, expected, mask));
  endtask

  task automatic expect_slave_error(input logic [11:0] address);
    logic [31:0] value;
    logic [1:0] response;
    longint taken;
    axil_read(address, value, response, taken);
    if (response != SLVERR || value != 32'b0)
      fail($sformatf("cycle %0d: read of unmapped %h gave response %b data %h", cycle, address, response, value));
    axil_write(address, 32'hFFFF_FFFF, 4'hF, 0, response, taken);
    if (response != SLVERR)
      fail($sformatf("cycle %0d: write of unmapped %h gave response %b", cycle, address, response));
  endtask

  // bench helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_walks(input string phase, input int limit);
    longint start;
    start = cycle;
    while (walks_active != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_state();
        fail($sformatf("%s: %0d walks still in flight after %0d cycles", phase, walks_active, limit));
        return;
      end
    end
  endtask

  task automatic wait_idle(input string phase, input int limit);
    longint start;
    start = cycle;
    while (query_queue.size() != 0 || s_query_tvalid || walks_active != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_state();
        fail($sformatf("%s: %0d walks in flight and %0d queries queued after %0d cycles", phase,
                       walks_active, query_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic queue_query(input logic [39:0] vertex, input int length, input int mode);
    while (free_tags.size() == 0)
      @(posedge clk);
    query_queue.push_back(make_query(vertex, length, mode));
  endtask

  task automatic queue_walks(input int count, input int length_min, input int length_max,
                             input int modes, input int special_permille);
    repeat (count) begin
      while (free_tags.size() == 0)
        @(posedge clk);
      query_queue.push_back(random_query(length_min, length_max, modes, special_permille));
    end
  endtask

  task automatic start_feed(input int length_min, input int length_max, input int modes,
                            input int special_permille);
    feed_length_min = length_min;
    feed_length_max = length_max;
    feed_modes = modes;
    feed_special_permille = special_permille;
    feeding = 1'b1;
  endtask

  function automatic void set_memory(input int first, input int last, input int low, input int high,
                                     input int busy, input int busy_max, input int gap);
    for (int port = first; port <= last; port++) begin
      latency_min[port] = low;
      latency_max[port] = high;
      busy_permille[port] = busy;
      busy_length[port] = busy_max;
      gap_permille[port] = gap;
    end
  endfunction

  // the core loads its seed and retry limit copies only while no walker is
  // alive, so they are written while the bench has no walk in flight
  task automatic adopt_registers();
    wait_cycles(16);
    core_seed = register_seed;
    core_retry = register_retry;
  endtask

  task automatic configure_walks(input logic [63:0] seed, input logic [7:0] retry_limit);
    wait_idle("configuration", 200000);
    write_register(SEED_LO, seed[31:0]);
    write_register(SEED_HI, seed[63:32]);
    write_register(RETRY_LIMIT, {24'b0, retry_limit});
    register_seed = seed;
    register_retry = retry_limit;
    adopt_registers();
  endtask

  task automatic set_control(input bit enable, input bit cache);
    write_register(CONTROL, {30'b0, cache, enable});
  endtask

  task automatic invalidate(input bit cache);
    logic [31:0] value;
    longint start;
    write_register(CONTROL, {29'b0, 1'b1, cache, 1'b1});
    start = cycle;
    do begin
      read_register(CONTROL, value);
      if (cycle - start > 20000) begin
        fail("invalidate did not finish");
        return;
      end
    end while (value[2]);
    expect_register(STATUS, 32'h0, 32'h2, "sweeping after the invalidate");
  endtask

  function automatic real sub_cycle(input int periods);
    // odd multiples of period / 40 miss every clk edge
    return period_ns * real'(2 * random_below(random_state, 20 * periods) + 1) / 40.0;
  endfunction

  task automatic pulse_core_reset(input int low_cycles);
    @(posedge clk);
    #(sub_cycle(1));
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(sub_cycle(1));
    rst_n = 1'b1;
  endtask

  task automatic pulse_control_reset(input int low_cycles);
    @(posedge axil_clk);
    #(sub_cycle(2));
    axil_rst_n = 1'b0;
    repeat (low_cycles) @(posedge axil_clk);
    #(sub_cycle(2));
    axil_rst_n = 1'b1;
  endtask

  task automatic check_counters(input string phase);
    logic [11:0] base;
    wait_cycles(8);
    expect_register(STATUS, 32'h1, 32'h7, {phase, ": idle status"});
    expect_register(QUERIES, 32'(queries_taken), '1, {phase, ": QUERIES"});
    expect_register(WALKS, 32'(walks_completed), '1, {phase, ": WALKS"});
    if (check_unexpected)
      expect_register(UNEXPECTED_TAGS, 32'(injected_total()), '1, {phase, ": UNEXPECTED_TAGS"});
    expect_register(PARITY_ERRORS, 32'h0, '1, {phase, ": PARITY_ERRORS"});
    for (int lane = 0; lane < 4; lane++) begin
      base = 12'(32 * lane);
      if (column_reads_lane[lane] != draws_lane[lane])
        fail($sformatf("%s: lane %0d made %0d column reads for %0d draws", phase, lane,
                       column_reads_lane[lane], draws_lane[lane]));
      expect_register(STEPS + base, 32'(steps_lane[lane]), '1, $sformatf("%s: STEPS%0d", phase, lane));
      expect_register(ROW_READS + base, 32'(row_reads_lane[lane]), '1, $sformatf("%s: ROW_READS%0d", phase, lane));
      expect_register(COLUMN_READS + base, 32'(column_reads_lane[lane]), '1,
                      $sformatf("%s: COLUMN_READS%0d", phase, lane));
      expect_register(CACHE_HITS + base, 32'(records_lane[lane] - row_reads_lane[lane]), '1,
                      $sformatf("%s: CACHE_HITS%0d", phase, lane));
      expect_register(REJECTIONS + base, 32'(column_reads_lane[lane] - steps_lane[lane]), '1,
                      $sformatf("%s: REJECTIONS%0d", phase, lane));
    end
  endtask

  function automatic void report_hit_rate(input string phase);
    longint records;
    longint hits;
    records = 0;
    hits = 0;
    for (int lane = 0; lane < 4; lane++) begin
      records += records_lane[lane];
      hits += records_lane[lane] - row_reads_lane[lane];
    end
    if (records > 0)
      $display("%s: cache hit rate %0d.%0d %% of %0d lookups", phase, hits * 100 / records,
               (hits * 1000 / records) % 10, records);
  endfunction

  // every lookup is a row read with the cache off, and with it on at most
  // max_percent of the lookups of any lane are
  function automatic void check_cache_use(input string phase, input bit enabled, input int max_percent);
    longint hits;
    for (int lane = 0; lane < 4; lane++) begin
      hits = records_lane[lane] - row_reads_lane[lane];
      $display("%s: lane %0d made %0d row reads and %0d cache hits for %0d lookups", phase, lane,
               row_reads_lane[lane], hits, records_lane[lane]);
      if (records_lane[lane] == 0)
        fail($sformatf("%s: lane %0d made no lookups", phase, lane));
      else if (!enabled && hits != 0)
        fail($sformatf("%s: lane %0d had %0d cache hits with the cache off", phase, lane, hits));
      else if (enabled && (hits == 0 || row_reads_lane[lane] * 100 > records_lane[lane] * max_percent))
        fail($sformatf("%s: lane %0d made %0d row reads for %0d lookups, more than %0d %%", phase, lane,
                       row_reads_lane[lane], records_lane[lane], max_percent));
    end
  endfunction

  // returns the largest number of walks in flight in one lane
  function automatic int report_walkers(input string phase);
    int alive [5];
    int most;
    foreach (alive[i])
      alive[i] = 0;
    for (int tag = 0; tag < 4096; tag++)
      if (walk_active[tag])
        alive[walk_lane[tag] < 0 ? 4 : walk_lane[tag]]++;
    $display("%s: walks in flight by lane %0d %0d %0d %0d, %0d without a record yet", phase,
             alive[0], alive[1], alive[2], alive[3], alive[4]);
    most = 0;
    for (int lane = 0; lane < 4; lane++)
      if (alive[lane] > most)
        most = alive[lane];
    return most;
  endfunction

  task automatic measure(input string figure, input int warm_up, input int window, output int lane_walks);
    longint first;
    wait_cycles(warm_up);
    first = steps_total;
    $display("FIGURE %s_start_ns %0d", figure, longint'($realtime));
    wait_cycles(window / 2);
    lane_walks = report_walkers(figure);
    wait_cycles(window - window / 2);
    $display("FIGURE %s_end_ns %0d", figure, longint'($realtime));
    $display("FIGURE %s %0d", figure, (steps_total - first) * 1000 / window);
  endtask

  // runs
  task automatic check_register_map();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] read_response;
    logic [1:0] write_response;
    longint read_taken;
    longint write_taken;
    int met;

    expect_register(ID, ID_VALUE, '1, "ID");
    expect_register(CONTROL, 32'h0, 32'h7, "CONTROL reset value");
    expect_register(SEED_LO, 32'h1, '1, "SEED_LO reset value");
    expect_register(SEED_HI, 32'h0, '1, "SEED_HI reset value");
    expect_register(WALKER_LIMIT, 32'd256, 32'h1FF, "WALKER_LIMIT reset value");
    expect_register(RETRY_LIMIT, 32'd16, 32'hFF, "RETRY_LIMIT reset value");
    expect_register(STATUS, 32'h1, 32'h307, "STATUS after reset");
    foreach (COUNTER_ADDRESSES[i])
      expect_register(COUNTER_ADDRESSES[i], 32'h0, '1, "counter after reset");

    // byte strobes
    axil_write(SEED_LO, 32'hAABB_CCDD, 4'b0101, 0, write_response, write_taken);
    expect_register(SEED_LO, 32'h00BB_00DD, '1, "SEED_LO after a write of bytes 0 and 2");
    axil_write(SEED_HI, 32'h1122_3344, 4'b1000, 1, write_response, write_taken);
    expect_register(SEED_HI, 32'h1100_0000, '1, "SEED_HI after a write of byte 3");

    // address and data in either order
    for (int order = 0; order < 3; order++) begin
      axil_write(RETRY_LIMIT, 32'(8'h21 + order), 4'hF, order, write_response, write_taken);
      if (write_response != OKAY)
        fail($sformatf("write order %0d gave response %b", order, write_response));
      expect_register(RETRY_LIMIT, 32'(8'h21 + order), 32'hFF, "RETRY_LIMIT after a write");
    end
    write_register(RETRY_LIMIT, 32'h1FF);
    expect_register(RETRY_LIMIT, 32'hFF, 32'hFF, "RETRY_LIMIT field");

    // walker limit stores at most 256
    write_register(WALKER_LIMIT, 32'd300);
    expect_register(WALKER_LIMIT, 32'd256, 32'h1FF, "WALKER_LIMIT after 300");
    write_register(WALKER_LIMIT, 32'd100);
    expect_register(WALKER_LIMIT, 32'd100, 32'h1FF, "WALKER_LIMIT after 100");
    write_register(WALKER_LIMIT, 32'd257);
    expect_register(WALKER_LIMIT, 32'd256, 32'h1FF, "WALKER_LIMIT after 257");
    write_register(WALKER_LIMIT, 32'd0);
    expect_register(WALKER_LIMIT, 32'd0, 32'h1FF, "WALKER_LIMIT after 0");
    write_register(WALKER_LIMIT, 32'd511);
    expect_register(WALKER_LIMIT, 32'd256, 32'h1FF, "WALKER_LIMIT after 511");
    write_register(CONTROL, 32'h3);
    expect_register(CONTROL, 32'h3, 32'h7, "CONTROL after a write");
    write_register(CONTROL, 32'h0);

    // read-only and unmapped addresses
    write_register(ID, 32'h0);
    expect_register(ID, ID_VALUE, '1, "ID after a write");
    write_register(QUERIES, 32'h55);
    expect_register(QUERIES, 32'h0, '1, "QUERIES after a write");
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h1, 32'h307, "STATUS after a write of ones");
    foreach (UNMAPPED_ADDRESSES[i])
      expect_slave_error(UNMAPPED_ADDRESSES[i]);
    expect_register(CONTROL, 32'h0, '1, "CONTROL after writes to unmapped addresses");
    expect_register(SEED_LO, 32'h00BB_00DD, '1, "SEED_LO after writes to unmapped addresses");

    // a read taken with the write of the same register returns the old value
    met = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_register(RETRY_LIMIT, old_value);
      fork
        axil_write(RETRY_LIMIT, 32'(8'h40 + attempt), 4'hF, 0, write_response, write_taken);
        axil_read(RETRY_LIMIT, value, read_response, read_taken);
      join
      if (read_taken == write_taken) begin
        met++;
        if (value != old_value)
          fail($sformatf("read with the write of RETRY_LIMIT returned %h, expected the old %h", value, old_value));
      end
    end
    $display("register map checked, %0d of 4 read and write pairs taken on one edge", met);

    write_register(SEED_LO, 32'h1);
    write_register(SEED_HI, 32'h0);
    write_register(RETRY_LIMIT, 32'd16);
    write_register(WALKER_LIMIT, 32'd256);
  endtask

  task automatic run_single(input logic [39:0] vertex, input int length, input int mode);
    queue_query(vertex, length, mode);
    wait_idle("single walker", 40000);
  endtask

  task automatic test_modes();
    check_register_map();

    build_graph(64'h3A11_0001, SHAPE_MIXED, 600, 30, 64, -1);
    add_extreme_vertices(64'h3A11_0002);
    set_memory(0, 7, 2, 12, 0, 1, 0);
    set_control(1'b1, 1'b0);
    configure_walks(64'h0123_4567_89AB_CDEF, 8'd16);

    // one walker at a time, cache off: column addresses and loop latency
    single_walker = 1'b1;
    for (int mode = 0; mode < 3; mode++)
      repeat (6)
        run_single(random_vertex(), random_range(random_state, 1, 12), mode);
    run_single(40'hFF_FFFF_FFFF, 4, 0);
    run_single(40'h80_0000_0000, 4, 1);
    run_single(40'hC3_5A00_0001, 3, 2);
    run_single(40'hFF_FFFF_FF00, 4, 0);
    run_single(40'h7F_0000_0042, 2, 2);
    run_single(zero_degree_vertex(), 5, 0);
    run_single(random_vertex(), 0, 0);
    run_single(random_vertex(), 0, 2);
    run_single(random_vertex(), 7, 3);
    run_single(random_vertex(), 0, 3);
    for (int limit = 0; limit < 4; limit++) begin
      configure_walks(64'hFEED_0000_0000_0000 + 64'(limit), 8'(limit));
      repeat (2)
        run_single(40'h7F_0000_0042, 2, 2);
      repeat (2)
        run_single(random_vertex(), 6, 2);
    end
    single_walker = 1'b0;
    if (loop_samples == 0)
      fail("no loop latency was measured");
    $display("loop latency: worst %0d cycles over %0d steps", loop_worst, loop_samples);
    $display("FIGURE loop_latency_cycles %0d", loop_worst);
    check_counters("single walkers");
    check_cache_use("single walkers", 1'b0, 0);

    // many walkers, cache on
    set_control(1'b1, 1'b1);
    set_memory(0, 7, 1, 20, 10, 4, 50);
    configure_walks(64'hD1CE_D1CE_0000_0005, 8'd5);
    queue_walks(600, 1, 40, 4'b0111, 80);
    for (int mode = 0; mode < 3; mode++) begin
      queue_query(random_vertex(), 1023, mode);
      queue_query(random_vertex(), 1023, mode);
      queue_query(random_vertex(), 0, mode);
      queue_query(random_vertex(), 1 + mode, 3);
    end
    wait_idle("walkers of every mode", 100000);
    check_counters("walkers of every mode");

    set_memory(0, 7, 1, 4, 0, 1, 0);
    configure_walks(64'h0BAD_5EED_0000_00FF, 8'd255);
    for (int walk = 0; walk < 40; walk++)
      queue_query(walk < 10 ? 40'h7F_0000_0042 : random_vertex(), random_range(random_state, 1, 3), 2);
    wait_idle("retry limit 255", 100000);
    check_counters("retry limit 255");
  endtask

  task automatic test_backpressure();
    build_graph(64'hBAC0_0001, SHAPE_MIXED, 800, 20, 64, -1);
    add_extreme_vertices(64'hBAC0_0002);
    set_memory(0, 7, 1, 150, 30, 20, 200);
    query_gap_permille = 300;
    path_busy_permille = 40;
    path_busy_length = 30;
    set_control(1'b1, 1'b1);
    configure_walks(64'h5151_0000_7777_0006, 8'd6);
    start_feed(1, 30, 4'b0111, 30);
    wait_cycles(4000);
    set_control(1'b1, 1'b0);
    wait_cycles(4000);
    set_control(1'b1, 1'b1);
    write_register(WALKER_LIMIT, 32'd7);
    wait_cycles(4000);
    write_register(WALKER_LIMIT, 32'd256);
    set_control(1'b1, 1'b0);
    wait_cycles(4000);
    feeding = 1'b0;
    wait_idle("back-pressure", 100000);
    check_counters("back-pressure");
  endtask

  task automatic inject(input int port, input bit on_rise);
    longint start;
    int taken;
    start = cycle;
    taken = injected_on_rise[port] + injected_on_fall[port];
    inject_on_rise[port] = on_rise;
    inject_requests[port]++;
    while (injected_on_rise[port] + injected_on_fall[port] == taken) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("unexpected response on port %0d not taken", port));
        return;
      end
    end
  endtask

  task automatic test_unexpected();
    int rise_row;
    int fall_row;
    int rise_column;
    int fall_column;

    build_graph(64'h0E0E_0001, SHAPE_MIXED, 600, 20, 64, -1);
    set_memory(0, 7, 5, 80, 20, 10, 100);
    set_control(1'b1, 1'b1);
    configure_walks(64'h7A65_0000_0000_0001, 8'd8);

    // idle
    inject(0, 1'b1);
    inject(5, 1'b0);
    inject(2, 1'b0);
    inject(7, 1'b1);
    wait_cycles(20);
    expect_register(UNEXPECTED_TAGS, 32'd4, '1, "UNEXPECTED_TAGS while idle");
    expect_register(STATUS, 32'h100, 32'h300, "STATUS after unexpected tags");
    write_register(STATUS, 32'h0);
    expect_register(STATUS, 32'h100, 32'h300, "STATUS after a write of 0");
    write_register(STATUS, 32'h100);
    expect_register(STATUS, 32'h000, 32'h300, "STATUS after clearing bit 8");
    expect_register(UNEXPECTED_TAGS, 32'd4, '1, "UNEXPECTED_TAGS after clearing the status bit");

    // in traffic, with few enough walkers that high tags stay free
    write_register(WALKER_LIMIT, 32'd40);
    start_feed(1, 25, 4'b0111, 30);
    for (int injection = 0; injection < 32; injection++) begin
      wait_cycles(random_range(random_state, 50, 200));
      inject(int'(random_below(random_state, 8)), injection[0]);
    end
    feeding = 1'b0;
    wait_idle("unexpected tags", 100000);
    check_counters("unexpected tags");
    expect_register(STATUS, 32'h100, 32'h300, "STATUS after unexpected tags in traffic");
    write_register(STATUS, 32'h100);
    expect_register(STATUS, 32'h000, 32'h300, "STATUS after clearing bit 8 again");

    rise_row = 0;
    fall_row = 0;
    rise_column = 0;
    fall_column = 0;
    for (int lane = 0; lane < 4; lane++) begin
      rise_row += injected_on_rise[lane];
      fall_row += injected_on_fall[lane];
      rise_column += injected_on_rise[4 + lane];
      fall_column += injected_on_fall[4 + lane];
    end
    $display("unexpected responses taken: row ports %0d on rising and %0d on falling control clock edges, column ports %0d and %0d",
             rise_row, fall_row, rise_column, fall_column);
    if (rise_row == 0 || fall_row == 0 || rise_column == 0 || fall_column == 0)
      fail("unexpected responses did not reach both control clock phases on both port kinds");
  endtask

  task automatic test_core_reset();
    int in_flight;
    int low_cycles;

    build_graph(64'hC0BE_0001, SHAPE_MIXED, 600, 20, 64, -1);
    set_memory(0, 7, 10, 150, 20, 10, 100);
    path_busy_permille = 30;
    path_busy_length = 20;
    set_control(1'b1, 1'b1);
    configure_walks(64'h00C0_BE00_0000_0008, 8'd8);
    check_unexpected = 1'b0;
    start_feed(5, 25, 4'b0111, 30);

    for (int iteration = 0; iteration < 3; iteration++) begin
      wait_cycles(random_range(random_state, 1500, 2500));
      in_flight = 0;
      for (int port = 0; port < 8; port++)
        in_flight += outstanding[port];
      if (in_flight == 0 || walks_active == 0)
        fail("no reads in flight at the core reset");
      low_cycles = random_range(random_state, 4, 40);
      pulse_core_reset(low_cycles);
      $display("core reset %0d: %0d cycles low, %0d reads in flight at the release", iteration, low_cycles,
               in_flight);

      // a query is offered from the first cycle after the release
      @(posedge clk);
      @(posedge clk);
      if (!s_query_tvalid)
        fail("no query offered in the first cycle after the core reset");

      expect_register(STATUS, 32'h4, 32'h4, "STATUS during the drain");
      expect_register(CONTROL, 32'h3, 32'h7, "CONTROL after a core reset");
      expect_register(SEED_LO, register_seed[31:0], '1, "SEED_LO after a core reset");
      expect_register(SEED_HI, register_seed[63:32], '1, "SEED_HI after a core reset");
      expect_register(RETRY_LIMIT, 32'(register_retry), 32'hFF, "RETRY_LIMIT after a core reset");
      expect_register(WALKER_LIMIT, 32'd256, 32'h1FF, "WALKER_LIMIT after a core reset");
      foreach (COUNTER_ADDRESSES[i])
        if (COUNTER_ADDRESSES[i] != UNEXPECTED_TAGS)
          expect_register(COUNTER_ADDRESSES[i], 32'h0, '1, "counter after a core reset");

      while (core_high_edges <= DRAIN_CYCLES + 8)
        @(posedge clk);
      expect_register(STATUS, 32'h0, 32'h4, "STATUS after the drain");
    end

    wait_cycles(2000);
    feeding = 1'b0;
    wait_idle("core reset", 100000);
    check_counters("core reset");
  endtask

  task automatic control_reset_iteration(input int iteration);
    logic [31:0] value;
    logic [1:0] read_response;
    logic [1:0] write_response;
    longint read_taken;
    longint write_taken;
    logic [31:0] seed_high;
    int low_cycles;
    longint taken_before;

    configure_walks(64'h3C3C_0000_1111_0000 + 64'(iteration), 8'(3 + iteration));
    set_control(1'b1, 1'b1);
    queue_walks(300, 20, 50, 4'b0111, 10);
    while (query_queue.size() != 0)
      @(posedge clk);
    wait_cycles(random_range(random_state, 20, 300));
    if (walks_active == 0)
      fail("no walks in flight at the control reset");

    low_cycles = random_range(random_state, 3, 12);
    pulse_control_reset(low_cycles);
    register_seed = 64'h1;
    register_retry = 8'd16;

    // access in the first control clock cycle after the release
    seed_high = 32'h5A00_0000 + 32'(iteration);
    fork
      axil_read(ID, value, read_response, read_taken);
      axil_write(SEED_HI, seed_high, 4'hF, 0, write_response, write_taken);
    join
    if (read_response != OKAY || value != ID_VALUE)
      fail($sformatf("first read after the control reset gave %h response %b", value, read_response));
    if (write_response != OKAY)
      fail($sformatf("first write after the control reset gave response %b", write_response));
    register_seed[63:32] = seed_high;
    $display("control reset %0d: %0d control cycles low, %0d walks in flight", iteration, low_cycles, walks_active);

    expect_register(CONTROL, 32'h0, 32'h7, "CONTROL after a control reset");
    expect_register(SEED_LO, 32'h1, '1, "SEED_LO after a control reset");
    expect_register(SEED_HI, seed_high, '1, "SEED_HI after a control reset");
    expect_register(WALKER_LIMIT, 32'd256, 32'h1FF, "WALKER_LIMIT after a control reset");
    expect_register(RETRY_LIMIT, 32'd16, 32'hFF, "RETRY_LIMIT after a control reset");

    // disabled: the query waits, the walks in flight finish with the core copies
    taken_before = queries_taken;
    queue_query(random_vertex(), 5, 2);
    wait_walks("control reset", 100000);
    wait_cycles(200);
    if (queries_taken != taken_before)
      fail("a query was taken after the control reset, with the engine disabled");
    adopt_registers();
    check_counters("control reset");

    set_control(1'b1, 1'b1);
    wait_idle("after the control reset", 100000);
  endtask

  task automatic test_control_reset();
    build_graph(64'hC7C7_0001, SHAPE_MIXED, 600, 5, 64, -1);
    add_extreme_vertices(64'hC7C7_0002);
    set_memory(0, 7, 5, 30, 10, 5, 50);
    path_busy_permille = 20;
    path_busy_length = 10;
    set_control(1'b1, 1'b1);
    configure_walks(64'h5EED_A000_0000_0001, 8'd7);

    // seed and retry limit written with walkers alive
    queue_walks(200, 10, 40, 4'b0111, 10);
    while (query_queue.size() != 0)
      @(posedge clk);
    wait_cycles(50);
    if (walks_active == 0)
      fail("no walks in flight at the seed write");
    write_register(SEED_LO, 32'h0000_0B0B);
    write_register(SEED_HI, 32'h5EED_B000);
    write_register(RETRY_LIMIT, 32'd9);
    register_seed = 64'h5EED_B000_0000_0B0B;
    register_retry = 8'd9;
    wait_idle("seed write with walkers alive", 100000);
    adopt_registers();
    queue_walks(200, 1, 30, 4'b0111, 10);
    wait_idle("walks with the new seed", 100000);
    check_counters("seed write");

    for (int iteration = 0; iteration < 3; iteration++)
      control_reset_iteration(iteration);
    check_counters("control resets");
  endtask

  task automatic test_invalidate();
    logic [7:0] index;
    logic [39:0] shared_vertex;
    longint taken_before;
    longint start;
    int queued;

    index = 8'h5C;
    shared_vertex = {32'hA1B2_C3D4, index};
    build_graph(64'h1A1A_0001, SHAPE_DISTINCT_INDEX, 150, 0, 12, index);
    add_vertex(shared_vertex, 40'h12_3456_7000, 24'd5);
    set_memory(0, 7, 3, 30, 10, 5, 50);
    set_control(1'b1, 1'b1);
    configure_walks(64'h1A1A_5EED_0000_0001, 8'd8);

    // an invalidate written with walkers alive waits, and holds the queries
    repeat (64)
      queue_query(shared_vertex, random_range(random_state, 1, 4), random_mode(4'b0111));
    queue_walks(1200, 2, 8, 4'b0111, 0);
    wait_cycles(250);
    if (walks_active == 0)
      fail("no walks in flight at the invalidate");
    write_register(CONTROL, 32'h7);
    wait_cycles(16);
    taken_before = queries_taken;
    queued = query_queue.size();
    expect_register(CONTROL, 32'h4, 32'h4, "CONTROL while the invalidate waits");
    expect_register(STATUS, 32'h2, 32'h2, "STATUS while the invalidate waits");
    // the input register may hold a query or two, taken before or after the
    // write, which stay unadmitted until the sweep
    start = cycle;
    while (walks_active > queries_taken - taken_before + 2) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        report_state();
        fail("walks did not finish while the invalidate waited");
        break;
      end
    end
    if (queries_taken - taken_before > 2)
      fail($sformatf("%0d queries taken while the invalidate waited", queries_taken - taken_before));
    $display("invalidate waited with %0d queries queued", queued);
    wait_idle("graph A", 100000);
    check_counters("graph A");

    // fill every lane's entry of the shared index
    repeat (64)
      queue_query(shared_vertex, random_range(random_state, 1, 3), random_mode(4'b0111));
    wait_idle("graph A refill", 100000);
    report_hit_rate("graph A");

    invalidate(1'b1);
    build_graph(64'h1A1A_0002, SHAPE_DISTINCT_INDEX, 150, 0, 12, index);
    queue_walks(300, 5, 30, 4'b0111, 0);
    wait_idle("graph B", 100000);
    check_counters("graph B");

    invalidate(1'b1);
    build_graph(64'h1A1A_0003, SHAPE_DISTINCT_INDEX, 150, 0, 12, index);
    add_vertex(shared_vertex, 40'h65_4321_0000, 24'd7);
    repeat (64)
      queue_query(shared_vertex, random_range(random_state, 1, 6), random_mode(4'b0111));
    queue_walks(200, 5, 30, 4'b0111, 0);
    wait_idle("graph C", 100000);
    check_counters("graph C");
  endtask

  task automatic test_cache();
    int lane_walks;

    build_graph(64'hCAC4_0001, SHAPE_DISTINCT_INDEX, 200, 0, 16, -1);
    set_memory(0, 7, 100, 100, 0, 1, 0);
    set_control(1'b1, 1'b1);
    configure_walks(64'hCAC4_E000_0000_0001, 8'd16);
    start_feed(10, 30, 4'b0011, 0);
    measure("cache_steps_per_kcycle", 2500, 5000, lane_walks);
    if (lane_walks <= 128)
      fail($sformatf("at most %0d walks in flight in any lane, not more than 128", lane_walks));
    feeding = 1'b0;
    wait_idle("high hit rate", 100000);
    check_counters("high hit rate");
    report_hit_rate("high hit rate");
    check_cache_use("high hit rate", 1'b1, 50);

    // shared indexes, row requests held back in stretches
    invalidate(1'b1);
    build_graph(64'hCAC4_0002, SHAPE_SHARED_INDEX, 300, 20, 16, -1);
    set_memory(0, 3, 5, 40, 150, 40, 50);
    set_memory(4, 7, 5, 40, 0, 1, 50);
    configure_walks(64'hCAC4_E000_0000_0002, 8'd4);
    start_feed(3, 20, 4'b0111, 30);
    wait_cycles(3000);
    feeding = 1'b0;
    wait_idle("shared indexes", 100000);
    check_counters("shared indexes");
    report_hit_rate("shared indexes");
  endtask

  task automatic test_stall();
    longint taken_before;
    longint reads_before;
    longint start;
    int full_row;
    int full_column;

    build_graph(64'h57A1_0001, SHAPE_MIXED, 600, 10, 64, -1);
    add_extreme_vertices(64'h57A1_0002);
    set_memory(0, 7, 10, 60, 0, 1, 0);
    set_control(1'b1, 1'b1);
    configure_walks(64'h57A1_5EED_0000_0001, 8'd8);
    start_feed(5, 20, 4'b0111, 20);

    // path stream held while queries keep coming
    path_block = 1'b1;
    wait_cycles(1000);
    hold[2] = 1'b1;
    hold[4] = 1'b1;
    wait_cycles(1500);
    hold[2] = 1'b0;
    hold[4] = 1'b0;
    wait_cycles(1500);
    path_block = 1'b0;
    wait_cycles(2000);

    // row responses held with the cache off until every row tag is in flight,
    // then the column responses
    set_control(1'b1, 1'b0);
    for (int lane = 0; lane < 4; lane++)
      hold[lane] = 1'b1;
    wait_cycles(1500);
    full_row = 0;
    for (int lane = 0; lane < 4; lane++)
      if (outstanding[lane] == 128)
        full_row++;
    for (int lane = 0; lane < 4; lane++) begin
      hold[4 + lane] = 1'b1;
      hold[lane] = 1'b0;
    end
    wait_cycles(1500);
    full_column = 0;
    for (int lane = 0; lane < 4; lane++)
      if (outstanding[4 + lane] == 128)
        full_column++;
    for (int port = 4; port < 8; port++)
      hold[port] = 1'b0;
    $display("responses held: %0d row ports and %0d column ports reached 128 reads", full_row, full_column);
    if (full_row == 0 || full_column == 0)
      fail("no port reached 128 outstanding reads with its responses held");
    wait_cycles(2000);

    // a walker limit of 0 stops admission
    set_control(1'b1, 1'b1);
    write_register(WALKER_LIMIT, 32'd0);
    wait_cycles(20);
    taken_before = queries_taken;
    start = cycle;
    do begin
      reads_before = total_reads();
      wait_cycles(500);
      if (cycle - start > 100000) begin
        report_state();
        fail("reads still issued long after the walker limit was set to 0");
        break;
      end
    end while (total_reads() != reads_before);
    if (queries_taken - taken_before > 2 || walks_active > 2)
      fail($sformatf("%0d queries taken and %0d walks in flight with a walker limit of 0",
                     queries_taken - taken_before, walks_active));
    write_register(WALKER_LIMIT, 32'd256);
    wait_cycles(1000);
    feeding = 1'b0;
    wait_idle("stall", 100000);
    check_counters("stall");
  endtask

  task automatic test_workload(input bit cache, input string figure);
    int lane_walks;

    build_graph(64'hF00D_0001, SHAPE_RANDOM, cache ? 32768 : 4096, 0, 200, -1);
    set_memory(0, 7, 100, 100, 0, 1, 0);
    set_control(1'b1, cache);
    configure_walks(64'hF00D_5EED_0000_0001, 8'd16);
    start_feed(10, 30, 4'b0011, 0);
    feed_backlog = 32;
    measure(figure, 3000, 8000, lane_walks);
    feeding = 1'b0;
    wait_idle("workload", 100000);
    check_counters("workload");
    if (cache)
      report_hit_rate("workload");
    else
      check_cache_use("workload", 1'b0, 0);
  endtask

  // walkers alive for many slow reads, so that nearly every tag of a pool is
  // in flight and tags are freed in random order; a column tag is taken on
  // entry to the sampler, several cycles before its request leaves
  task automatic saturate(input string phase, input int first, input int last, input bit cache,
                          input int least);
    longint start;
    int full;
    set_control(1'b1, cache);
    set_memory(0, 7, 1, 8, 0, 1, 0);
    set_memory(first, last, 150, 400, 0, 1, 0);
    clear_pressure();
    start_feed(10, 40, 4'b0111, 10);
    start = cycle;
    do begin
      wait_cycles(500);
      full = 0;
      for (int port = first; port <= last; port++)
        if (outstanding_peak[port] >= least)
          full++;
    end while (full < last - first + 1 && cycle - start < 20000);
    wait_cycles(4000);
    $display("%s: peak reads outstanding %0d %0d %0d %0d, walks in flight %0d", phase,
             outstanding_peak[first], outstanding_peak[first + 1], outstanding_peak[first + 2],
             outstanding_peak[first + 3], walks_active);
    if (full < last - first + 1)
      fail($sformatf("%s: only %0d ports reached %0d reads in flight", phase, full, least));
    feeding = 1'b0;
    set_memory(0, 7, 1, 20, 0, 1, 0);
    wait_idle(phase, 100000);
    check_counters(phase);
  endtask

  task automatic test_tags();
    int refused;
    int drop_permille [3] = '{300, 600, 1000};

    build_graph(64'h7A95_0001, SHAPE_DISTINCT_INDEX, 200, 0, 16, -1);
    add_extreme_vertices(64'h7A95_0002);
    set_control(1'b1, 1'b1);
    configure_walks(64'h7A95_5EED_0000_0001, 8'd4);

    // column ready low for single cycles while the hits keep the samplers busy;
    // at 1000 permille ready alternates every cycle
    set_memory(0, 7, 1, 8, 0, 1, 0);
    feed_backlog = 32;
    start_feed(10, 40, 4'b0111, 10);
    foreach (drop_permille[pattern]) begin
      set_memory(4, 7, 1, 8, drop_permille[pattern], 1, 0);
      clear_pressure();
      wait_cycles(1500);
      for (int lane = 0; lane < 4; lane++) begin
        refused = requests_refused[4 + lane];
        if (refused < 100)
          fail($sformatf("lane %0d: only %0d column requests refused at %0d permille", lane, refused,
                         drop_permille[pattern]));
      end
      $display("single-cycle column back-pressure at %0d permille: requests refused %0d %0d %0d %0d",
               drop_permille[pattern], requests_refused[4], requests_refused[5], requests_refused[6],
               requests_refused[7]);
    end
    feeding = 1'b0;
    set_memory(4, 7, 1, 8, 0, 1, 0);
    wait_idle("column back-pressure", 100000);
    check_counters("column back-pressure");

    saturate("row tags", 0, 3, 1'b0, 128);
    saturate("column tags", 4, 7, 1'b1, 124);
  endtask

  // the case written by model/rwe_model.py golden; each file starts with a
  // comment line, and a word of all ones marks an entry the file left unset
  function automatic void read_golden(input string name, input int count, output bit good);
    string path;
    path = {"tests/cases/", name, ".hex"};
    good = 1'b1;
    if (count < 1 || count >= GOLDEN_WORDS) begin
      fail($sformatf("%s: %0d words do not fit the bench", path, count));
      good = 1'b0;
      return;
    end
    case (name)
      "graph_rows": begin
        foreach (golden_rows[i])
          golden_rows[i] = '1;
        $readmemh(path, golden_rows);
        good = golden_rows[count - 1] !== '1 && golden_rows[count] === '1;
      end
      "graph_columns": begin
        foreach (golden_columns[i])
          golden_columns[i] = '1;
        $readmemh(path, golden_columns);
        good = golden_columns[count - 1] !== '1 && golden_columns[count] === '1;
      end
      "queries": begin
        foreach (golden_queries[i])
          golden_queries[i] = '1;
        $readmemh(path, golden_queries);
        good = golden_queries[count - 1] !== '1 && golden_queries[count] === '1;
      end
      default: begin
        foreach (golden_expected[i])
          golden_expected[i] = '1;
        $readmemh(path, golden_expected);
        good = golden_expected[count - 1] !== '1 && golden_expected[count] === '1;
      end
    endcase
    if (!good)
      fail($sformatf("%s does not hold exactly %0d words", path, count));
  endfunction

  // records of one query from expected.hex, which ends each walk with its last record
  function automatic int golden_walk(input int first, input int count, input logic [11:0] tag);
    int last;
    last = first;
    while (last < count && golden_expected[last][51:40] == tag && !golden_expected[last][63])
      last++;
    if (last >= count || golden_expected[last][51:40] != tag) begin
      fail($sformatf("expected.hex: no last record of walk %0d from word %0d", tag, first));
      return count;
    end
    return last + 1;
  endfunction

  // the bench's own walk reference against the model's records, without the design
  function automatic void check_reference(input int queries, input int records, input logic [63:0] seed,
                                          input logic [7:0] retry_limit);
    walker_t walker;
    logic [63:0] record;
    int draws;
    bit finished;
    int word;
    int mismatches;
    word = 0;
    mismatches = 0;
    for (int query = 0; query < queries; query++) begin
      walker = '{vertex: golden_queries[query][39:0], remaining: golden_queries[query][49:40],
                 tag: golden_queries[query][61:50], mode: golden_queries[query][63:62]};
      do begin
        walk_step(seed, retry_limit, walker, record, draws, finished);
        if (word >= records || record !== golden_expected[word]) begin
          mismatches++;
          fail($sformatf("bench reference: query %0d record %h, expected.hex word %0d holds %h", query, record,
                         word, word < records ? golden_expected[word] : 64'b0));
        end
        word++;
      end while (!finished && word < records + 1);
    end
    if (word != records)
      fail($sformatf("bench reference: %0d records, expected.hex holds %0d", word, records));
    $display("bench reference: %0d records of %0d queries compared, %0d differ", word, queries, mismatches);
  endfunction

  task automatic golden_pass(input string phase, input int queries, input int records);
    logic [11:0] tag;
    int first;
    int next;
    int mismatches;

    foreach (collected[i])
      collected[i].delete();
    collect_records = 1'b1;
    for (int query = 0; query < queries; query++) begin
      claim_tag(golden_queries[query][61:50]);
      query_queue.push_back(golden_queries[query]);
    end
    wait_idle(phase, 100000);
    collect_records = 1'b0;

    first = 0;
    mismatches = 0;
    for (int query = 0; query < queries; query++) begin
      tag = golden_queries[query][61:50];
      next = golden_walk(first, records, tag);
      if (collected[tag].size() != next - first) begin
        mismatches++;
        fail($sformatf("%s: walk %0d returned %0d records, expected.hex holds %0d", phase, tag,
                       collected[tag].size(), next - first));
      end
      for (int step = 0; step < collected[tag].size() && first + step < next; step++)
        if (collected[tag][step] !== golden_expected[first + step]) begin
          mismatches++;
          fail($sformatf("%s: walk %0d record %0d is %h, expected.hex holds %h", phase, tag, step,
                         collected[tag][step], golden_expected[first + step]));
        end
      first = next;
    end
    if (first != records)
      fail($sformatf("%s: the queries account for %0d of %0d expected records", phase, first, records));
    $display("%s: %0d records of %0d queries compared with expected.hex, %0d differ", phase, records,
             queries, mismatches);
    check_counters(phase);
  endtask

  task automatic test_golden();
    int row_count;
    int column_count;
    int query_count;
    int record_count;
    bit good;
    bit all_good;

    foreach (golden_settings[i])
      golden_settings[i] = '1;
    $readmemh("tests/cases/settings.hex", golden_settings);
    foreach (golden_settings[i])
      if (golden_settings[i] === '1) begin
        fail("tests/cases/settings.hex holds fewer than six words");
        return;
      end
    row_count = int'(golden_settings[0]);
    column_count = int'(golden_settings[1]);
    query_count = int'(golden_settings[2]);
    record_count = int'(golden_settings[3]);
    $display("golden case: %0d rows, %0d column entries, %0d queries, %0d records, seed %h, retry limit %0d",
             row_count, column_count, query_count, record_count, golden_settings[4], golden_settings[5]);
    read_golden("graph_rows", row_count, all_good);
    read_golden("graph_columns", column_count, good);
    all_good &= good;
    read_golden("queries", query_count, good);
    all_good &= good;
    read_golden("expected", record_count, good);
    all_good &= good;
    if (!all_good)
      return;

    clear_graph(64'b0);
    for (int vertex = 0; vertex < row_count; vertex++)
      add_vertex(40'(vertex), golden_rows[vertex][39:0], golden_rows[vertex][63:40]);
    for (int index = 0; index < column_count; index++)
      add_column(40'(index), golden_columns[index]);
    check_reference(query_count, record_count, golden_settings[4], golden_settings[5][7:0]);

    // cache off and short reads, then the cache on with reads in random order
    // and back-pressure, then again with the cache warm
    set_memory(0, 7, 1, 6, 0, 1, 0);
    set_control(1'b1, 1'b0);
    configure_walks(golden_settings[4], golden_settings[5][7:0]);
    golden_pass("golden, cache off", query_count, record_count);
    check_cache_use("golden, cache off", 1'b0, 0);

    invalidate(1'b1);
    set_memory(0, 7, 1, 60, 100, 4, 100);
    path_busy_permille = 100;
    path_busy_length = 6;
    query_gap_permille = 200;
    golden_pass("golden, cold cache", query_count, record_count);

    set_memory(0, 7, 20, 120, 0, 1, 0);
    golden_pass("golden, warm cache", query_count, record_count);
  endtask

  // start
  initial begin
    int run_seed;
    logic [31:0] value;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "modes";
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    random_state = 64'(run_seed);
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 31 + 64'(test_name[i]);

    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_query_tvalid = 1'b0;
    s_query_tdata = 64'b0;
    m_path_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 12'b0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'b0;
    s_axil_wstrb = 4'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'b0;
    s_axil_rready = 1'b0;
    ft_in = '0;
    ft_history[0] = '0;
    ft_history[1] = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'b0;

    for (int port = 0; port < 8; port++) begin
      hold[port] = 1'b0;
      inject_requests[port] = 0;
      inject_on_rise[port] = 1'b0;
    end
    set_memory(0, 7, 1, 10, 0, 1, 0);
    watchdog_limit = 200000;
    register_seed = 64'h1;
    register_retry = 8'd16;
    core_seed = 64'h1;
    core_retry = 8'd16;
    for (int tag = 0; tag < 4096; tag++) begin
      walk_active[tag] = 1'b0;
      walk_lane[tag] = -1;
      free_tags.push_back(12'(tag));
    end
    walks_active = 0;
    query_gap_permille = 0;
    path_busy_permille = 0;
    path_busy_length = 1;
    path_busy_left = 0;
    path_block = 1'b0;
    feeding = 1'b0;
    feed_backlog = 16;
    feed_length_min = 1;
    feed_length_max = 1;
    feed_modes = 1;
    feed_special_permille = 0;
    clear_counts();
    beats_taken = 0;
    steps_total = 0;
    check_unexpected = 1'b1;
    collect_records = 1'b0;
    clear_pressure();
    single_walker = 1'b0;
    track_responses = 0;
    track_continues = 1'b0;
    loop_armed = 1'b0;
    loop_start = 0;
    loop_worst = 0;
    loop_samples = 0;
    judging = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_release_low_edges = 0;
    axil_low_edges = 0;
    axil_high_edges = 0;
    axil_release_low_edges = 0;
    read_outstanding = 1'b0;
    write_address_taken = 1'b0;
    write_data_taken = 1'b0;
    read_held = 1'b0;
    write_held = 1'b0;
    read_start = 1'b0;
    read_done = 1'b0;
    read_step = 0;
    write_start = 1'b0;
    write_done = 1'b0;
    write_step = 0;
    build_graph(64'h1, SHAPE_RANDOM, 64, 0, 8, -1);

    // both resets, released apart
    wait_cycles(12);
    #(sub_cycle(1));
    axil_rst_n = 1'b1;
    wait_cycles(3);
    #(sub_cycle(1));
    rst_n = 1'b1;
    wait_cycles(200);
    expect_register(ID, ID_VALUE, '1, "ID");
    expect_register(STATUS, 32'h4, 32'h4, "STATUS during the drain after the first reset");
    while (core_high_edges <= DRAIN_CYCLES + 8)
      @(posedge clk);
    expect_register(STATUS, 32'h1, 32'h7, "STATUS after the first reset");

    case (test_name)
      "modes":          test_modes();
      "backpressure":   test_backpressure();
      "unexpected":     test_unexpected();
      "core_reset":     test_core_reset();
      "control_reset":  test_control_reset();
      "invalidate":     test_invalidate();
      "cache":          test_cache();
      "stall":          test_stall();
      "workload":       test_workload(1'b0, "steps_per_kcycle");
      "cache_workload": test_workload(1'b1, "cache_low_hit_steps_per_kcycle");
      "tags":           test_tags();
      "golden":         test_golden();
      default:          fail({"unknown test ", test_name});
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d walks, %0d queries, %0d beats", test_name, walks_completed, queries_taken, beats_taken);
    $display("BENCH PASS");
    $finish;
  end

endmodule
