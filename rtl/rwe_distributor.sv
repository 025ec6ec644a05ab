module rwe_distributor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        accept_enable,
  input  logic        dispatch_enable,

  input  logic        s_query_tvalid,
  output logic        s_query_tready,
  input  logic [63:0] s_query_tdata,

  output logic [3:0]  query_valid,
  input  logic [3:0]  query_ready,
  output logic [63:0] query_data,

  output logic        query_accepted,
  output logic        empty
);

  logic        ready;
  logic        main_valid;
  logic        skid_valid;
  logic [63:0] main_data;
  logic [63:0] skid_data;
  logic [1:0]  next_lane;

  logic       take;
  logic       main_free;
  logic       main_load;
  logic       skid_load;
  logic       skid_valid_next;
  logic [3:0] candidates;
  logic [1:0] granted_lane;
  logic       dispatch;
  logic       main_clock;
  logic       skid_clock;

  assign s_query_tready = ready & ~rst;
  assign take = s_query_tvalid & s_query_tready;

  // round robin over lanes with room
  assign candidates = query_ready & {4{main_valid & dispatch_enable}};
  assign dispatch = |candidates;

  always_comb begin
    granted_lane = next_lane;
    for (int offset = 3; offset >= 0; offset--) begin
      if (candidates[next_lane + 2'(offset)])
        granted_lane = next_lane + 2'(offset);
    end
  end

  assign query_valid = dispatch ? 4'b0001 << granted_lane : 4'b0000;
  assign query_data = main_data;

  // input register with skid
  assign main_free = ~main_valid | dispatch;
  assign main_load = main_free & (skid_valid | take);
  assign skid_load = ~main_free & take;
  assign skid_valid_next = ~main_free & (skid_valid | take);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      next_lane <= 2'd0;
    end else begin
      ready <= accept_enable & ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (main_free)
        main_valid <= skid_valid | take;
      if (dispatch)
        next_lane <= granted_lane + 2'd1;
    end
  end

  rwe_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  rwe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    main_data <= skid_valid ? skid_data : s_query_tdata;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= s_query_tdata;
  end

  assign query_accepted = take;
  assign empty = ~main_valid & ~skid_valid;

endmodule
