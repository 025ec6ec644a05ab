module rwe #(
  parameter int TAGS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  // query stream
  input  logic         s_query_tvalid,
  output logic         s_query_tready,
  input  logic [63:0]  s_query_tdata,

  // path stream
  output logic         m_path_tvalid,
  input  logic         m_path_tready,
  output logic [255:0] m_path_tdata,
  output logic [31:0]  m_path_tkeep,
  output logic         m_path_tlast,

  // control
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // lane 0 memory ports
  output logic         mem_row0_req_valid,
  input  logic         mem_row0_req_ready,
  output logic [6:0]   mem_row0_req_tag,
  output logic [39:0]  mem_row0_req_addr,
  input  logic         mem_row0_rsp_valid,
  output logic         mem_row0_rsp_ready,
  input  logic [6:0]   mem_row0_rsp_tag,
  input  logic [63:0]  mem_row0_rsp_data,
  output logic         mem_col0_req_valid,
  input  logic         mem_col0_req_ready,
  output logic [6:0]   mem_col0_req_tag,
  output logic [39:0]  mem_col0_req_addr,
  input  logic         mem_col0_rsp_valid,
  output logic         mem_col0_rsp_ready,
  input  logic [6:0]   mem_col0_rsp_tag,
  input  logic [127:0] mem_col0_rsp_data,

  // lane 1 memory ports
  output logic         mem_row1_req_valid,
  input  logic         mem_row1_req_ready,
  output logic [6:0]   mem_row1_req_tag,
  output logic [39:0]  mem_row1_req_addr,
  input  logic         mem_row1_rsp_valid,
  output logic         mem_row1_rsp_ready,
  input  logic [6:0]   mem_row1_rsp_tag,
  input  logic [63:0]  mem_row1_rsp_data,
  output logic         mem_col1_req_valid,
  input  logic         mem_col1_req_ready,
  output logic [6:0]   mem_col1_req_tag,
  output logic [39:0]  mem_col1_req_addr,
  input  logic         mem_col1_rsp_valid,
  output logic         mem_col1_rsp_ready,
  input  logic [6:0]   mem_col1_rsp_tag,
  input  logic [127:0] mem_col1_rsp_data,

  // lane 2 memory ports
  output logic         mem_row2_req_valid,
  input  logic         mem_row2_req_ready,
  output logic [6:0]   mem_row2_req_tag,
  output logic [39:0]  mem_row2_req_addr,
  input  logic         mem_row2_rsp_valid,
  output logic         mem_row2_rsp_ready,
  input  logic [6:0]   mem_row2_rsp_tag,
  input  logic [63:0]  mem_row2_rsp_data,
  output logic         mem_col2_req_valid,
  input  logic         mem_col2_req_ready,
  output logic [6:0]   mem_col2_req_tag,
  output logic [39:0]  mem_col2_req_addr,
  input  logic         mem_col2_rsp_valid,
  output logic         mem_col2_rsp_ready,
  input  logic [6:0]   mem_col2_rsp_tag,
  input  logic [127:0] mem_col2_rsp_data,

  // lane 3 memory ports
  output logic         mem_row3_req_valid,
  input  logic         mem_row3_req_ready,
  output logic [6:0]   mem_row3_req_tag,
  output logic [39:0]  mem_row3_req_addr,
  input  logic         mem_row3_rsp_valid,
  output logic         mem_row3_rsp_ready,
  input  logic [6:0]   mem_row3_rsp_tag,
  input  logic [63:0]  mem_row3_rsp_data,
  output logic         mem_col3_req_valid,
  input  logic         mem_col3_req_ready,
  output logic [6:0]   mem_col3_req_tag,
  output logic [39:0]  mem_col3_req_addr,
  input  logic         mem_col3_rsp_valid,
  output logic         mem_col3_rsp_ready,
  input  logic [6:0]   mem_col3_rsp_tag,
  input  logic [127:0] mem_col3_rsp_data,

  // feedthrough
  input  logic [575:0] ft_in,
  output logic [575:0] ft_out,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic              core_reset;
  logic              control_reset;

  logic              enable;
  logic              cache_enable;
  logic              invalidate_request;
  logic              invalidate_ack;
  logic [63:0]       seed_register;
  logic [8:0]        walker_limit;
  logic [7:0]        retry_register;
  logic [1:0]        clear_toggle;
  logic [1:0]        clear_seen;

  logic              drain;
  logic              sweep_start;
  logic [63:0]       seed;
  logic [7:0]        retry_limit;
  logic              accept_enable;
  logic              dispatch_enable;
  logic              status_idle;
  logic              status_sweeping;
  logic              status_unexpected;
  logic              status_parity;

  logic [3:0]        query_valid;
  logic [3:0]        query_ready;
  logic [63:0]       query_data;
  logic              query_accepted;
  logic              distributor_empty;
  logic [3:0]        record_valid;
  logic              record_ready;
  logic [3:0][63:0]  record_data;
  logic              packer_empty;

  logic [3:0]        row_request_valid;
  logic [3:0]        row_response_ready;
  logic [3:0]        column_request_valid;
  logic [3:0]        column_response_ready;

  logic [3:0]        lane_idle;
  logic [3:0]        lane_sweeping;
  logic [3:0]        event_step;
  logic [3:0]        event_row_read;
  logic [3:0]        event_column_read;
  logic [3:0]        event_cache_hit;
  logic [3:0]        event_rejection;
  logic [3:0]        event_walk_done;
  logic [3:0][1:0]   event_unexpected_tag;
  logic [3:0]        event_parity_error;

  logic [31:0]       queries;
  logic [31:0]       walks;
  logic [31:0]       unexpected_tags;
  logic [31:0]       parity_errors;
  logic [3:0][31:0]  steps;
  logic [3:0][31:0]  row_reads;
  logic [3:0][31:0]  column_reads;
  logic [3:0][31:0]  cache_hits;
  logic [3:0][31:0]  rejections;

  logic              write_valid;
  logic [11:0]       write_address;
  logic [31:0]       write_data;
  logic [3:0]        write_strobe;
  logic              write_error;
  logic [11:0]       read_address;
  logic [31:0]       read_data;
  logic              read_error;

  // resets
  rwe_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  rwe_reset_sync u_control_reset_sync (
    .clk       (axil_clk),
    .reset_n   (axil_rst_n),
    .test_mode (test_mode),
    .reset     (control_reset)
  );

  // control slave
  rwe_axil_slave u_axil_slave (
    .clk            (axil_clk),
    .rst            (control_reset),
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
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_error    (write_error),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_error     (read_error)
  );

  rwe_control_registers u_control_registers (
    .clk                (axil_clk),
    .rst                (control_reset),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .write_error        (write_error),
    .read_address       (read_address),
    .read_data          (read_data),
    .read_error         (read_error),
    .enable             (enable),
    .cache_enable       (cache_enable),
    .invalidate_request (invalidate_request),
    .invalidate_ack     (invalidate_ack),
    .seed               (seed_register),
    .walker_limit       (walker_limit),
    .retry_limit        (retry_register),
    .clear_toggle       (clear_toggle),
    .clear_seen         (clear_seen),
    .status_idle        (status_idle),
    .status_sweeping    (status_sweeping),
    .status_draining    (drain),
    .status_unexpected  (status_unexpected),
    .status_parity      (status_parity),
    .queries            (queries),
    .walks              (walks),
    .unexpected_tags    (unexpected_tags),
    .parity_errors      (parity_errors),
    .steps              (steps),
    .row_reads          (row_reads),
    .column_reads       (column_reads),
    .cache_hits         (cache_hits),
    .rejections         (rejections)
  );

  // core control
  rwe_core_control u_core_control (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .enable               (enable),
    .invalidate_request   (invalidate_request),
    .invalidate_ack       (invalidate_ack),
    .seed_register        (seed_register),
    .retry_register       (retry_register),
    .clear_toggle         (clear_toggle),
    .clear_seen           (clear_seen),
    .lane_idle            (lane_idle),
    .lane_sweeping        (lane_sweeping),
    .record_valid         (record_valid),
    .distributor_empty    (distributor_empty),
    .packer_empty         (packer_empty),
    .event_unexpected_tag (event_unexpected_tag),
    .event_parity_error   (event_parity_error),
    .drain                (drain),
    .sweep_start          (sweep_start),
    .seed                 (seed),
    .retry_limit          (retry_limit),
    .accept_enable        (accept_enable),
    .dispatch_enable      (dispatch_enable),
    .status_idle          (status_idle),
    .status_sweeping      (status_sweeping),
    .status_unexpected    (status_unexpected),
    .status_parity        (status_parity)
  );

  rwe_counters u_counters (
    .clk                  (clk),
    .rst                  (core_reset),
    .query_accepted       (query_accepted),
    .event_step           (event_step),
    .event_row_read       (event_row_read),
    .event_column_read    (event_column_read),
    .event_cache_hit      (event_cache_hit),
    .event_rejection      (event_rejection),
    .event_walk_done      (event_walk_done),
    .event_unexpected_tag (event_unexpected_tag),
    .event_parity_error   (event_parity_error),
    .queries              (queries),
    .walks                (walks),
    .unexpected_tags      (unexpected_tags),
    .parity_errors        (parity_errors),
    .steps                (steps),
    .row_reads            (row_reads),
    .column_reads         (column_reads),
    .cache_hits           (cache_hits),
    .rejections           (rejections)
  );

  // query stream
  rwe_distributor u_distributor (
    .clk             (clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .accept_enable   (accept_enable),
    .dispatch_enable (dispatch_enable),
    .s_query_tvalid  (s_query_tvalid),
    .s_query_tready  (s_query_tready),
    .s_query_tdata   (s_query_tdata),
    .query_valid     (query_valid),
    .query_ready     (query_ready),
    .query_data      (query_data),
    .query_accepted  (query_accepted),
    .empty           (distributor_empty)
  );

  // lane 0
  rwe_lane #(
    .TAGS (TAGS)
  ) u_lane0 (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .cache_enable         (cache_enable),
    .seed                 (seed),
    .retry_limit          (retry_limit),
    .walker_limit         (walker_limit),
    .drain                (drain),
    .sweep_start          (sweep_start),
    .sweeping             (lane_sweeping[0]),
    .query_valid          (query_valid[0]),
    .query_ready          (query_ready[0]),
    .query_data           (query_data),
    .row_req_valid        (row_request_valid[0]),
    .row_req_ready        (mem_row0_req_ready),
    .row_req_tag          (mem_row0_req_tag),
    .row_req_addr         (mem_row0_req_addr),
    .row_rsp_valid        (mem_row0_rsp_valid),
    .row_rsp_ready        (row_response_ready[0]),
    .row_rsp_tag          (mem_row0_rsp_tag),
    .row_rsp_data         (mem_row0_rsp_data),
    .col_req_valid        (column_request_valid[0]),
    .col_req_ready        (mem_col0_req_ready),
    .col_req_tag          (mem_col0_req_tag),
    .col_req_addr         (mem_col0_req_addr),
    .col_rsp_valid        (mem_col0_rsp_valid),
    .col_rsp_ready        (column_response_ready[0]),
    .col_rsp_tag          (mem_col0_rsp_tag),
    .col_rsp_data         (mem_col0_rsp_data),
    .record_valid         (record_valid[0]),
    .record_ready         (record_ready),
    .record_data          (record_data[0]),
    .idle                 (lane_idle[0]),
    .event_step           (event_step[0]),
    .event_row_read       (event_row_read[0]),
    .event_column_read    (event_column_read[0]),
    .event_cache_hit      (event_cache_hit[0]),
    .event_rejection      (event_rejection[0]),
    .event_walk_done      (event_walk_done[0]),
    .event_unexpected_tag (event_unexpected_tag[0]),
    .event_parity_error   (event_parity_error[0])
  );

  // gated by the synchronized reset to fall at the edge that asserts it
  assign mem_row0_req_valid = row_request_valid[0] & ~core_reset;
  assign mem_row0_rsp_ready = row_response_ready[0] & ~core_reset;
  assign mem_col0_req_valid = column_request_valid[0] & ~core_reset;
  assign mem_col0_rsp_ready = column_response_ready[0] & ~core_reset;

  // lane 1
  rwe_lane #(
    .TAGS (TAGS)
  ) u_lane1 (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .cache_enable         (cache_enable),
    .seed                 (seed),
    .retry_limit          (retry_limit),
    .walker_limit         (walker_limit),
    .drain                (drain),
    .sweep_start          (sweep_start),
    .sweeping             (lane_sweeping[1]),
    .query_valid          (query_valid[1]),
    .query_ready          (query_ready[1]),
    .query_data           (query_data),
    .row_req_valid        (row_request_valid[1]),
    .row_req_ready        (mem_row1_req_ready),
    .row_req_tag          (mem_row1_req_tag),
    .row_req_addr         (mem_row1_req_addr),
    .row_rsp_valid        (mem_row1_rsp_valid),
    .row_rsp_ready        (row_response_ready[1]),
    .row_rsp_tag          (mem_row1_rsp_tag),
    .row_rsp_data         (mem_row1_rsp_data),
    .col_req_valid        (column_request_valid[1]),
    .col_req_ready        (mem_col1_req_ready),
    .col_req_tag          (mem_col1_req_tag),
    .col_req_addr         (mem_col1_req_addr),
    .col_rsp_valid        (mem_col1_rsp_valid),
    .col_rsp_ready        (column_response_ready[1]),
    .col_rsp_tag          (mem_col1_rsp_tag),
    .col_rsp_data         (mem_col1_rsp_data),
    .record_valid         (record_valid[1]),
    .record_ready         (record_ready),
    .record_data          (record_data[1]),
    .idle                 (lane_idle[1]),
    .event_step           (event_step[1]),
    .event_row_read       (event_row_read[1]),
    .event_column_read    (event_column_read[1]),
    .event_cache_hit      (event_cache_hit[1]),
    .event_rejection      (event_rejection[1]),
    .event_walk_done      (event_walk_done[1]),
    .event_unexpected_tag (event_unexpected_tag[1]),
    .event_parity_error   (event_parity_error[1])
  );

  assign mem_row1_req_valid = row_request_valid[1] & ~core_reset;
  assign mem_row1_rsp_ready = row_response_ready[1] & ~core_reset;
  assign mem_col1_req_valid = column_request_valid[1] & ~core_reset;
  assign mem_col1_rsp_ready = column_response_ready[1] & ~core_reset;

  // lane 2
  rwe_lane #(
    .TAGS (TAGS)
  ) u_lane2 (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .cache_enable         (cache_enable),
    .seed                 (seed),
    .retry_limit          (retry_limit),
    .walker_limit         (walker_limit),
    .drain                (drain),
    .sweep_start          (sweep_start),
    .sweeping             (lane_sweeping[2]),
    .query_valid          (query_valid[2]),
    .query_ready          (query_ready[2]),
    .query_data           (query_data),
    .row_req_valid        (row_request_valid[2]),
    .row_req_ready        (mem_row2_req_ready),
    .row_req_tag          (mem_row2_req_tag),
    .row_req_addr         (mem_row2_req_addr),
    .row_rsp_valid        (mem_row2_rsp_valid),
    .row_rsp_ready        (row_response_ready[2]),
    .row_rsp_tag          (mem_row2_rsp_tag),
    .row_rsp_data         (mem_row2_rsp_data),
    .col_req_valid        (column_request_valid[2]),
    .col_req_ready        (mem_col2_req_ready),
    .col_req_tag          (mem_col2_req_tag),
    .col_req_addr         (mem_col2_req_addr),
    .col_rsp_valid        (mem_col2_rsp_valid),
    .col_rsp_ready        (column_response_ready[2]),
    .col_rsp_tag          (mem_col2_rsp_tag),
    .col_rsp_data         (mem_col2_rsp_data),
    .record_valid         (record_valid[2]),
    .record_ready         (record_ready),
    .record_data          (record_data[2]),
    .idle                 (lane_idle[2]),
    .event_step           (event_step[2]),
    .event_row_read       (event_row_read[2]),
    .event_column_read    (event_column_read[2]),
    .event_cache_hit      (event_cache_hit[2]),
    .event_rejection      (event_rejection[2]),
    .event_walk_done      (event_walk_done[2]),
    .event_unexpected_tag (event_unexpected_tag[2]),
    .event_parity_error   (event_parity_error[2])
  );

  assign mem_row2_req_valid = row_request_valid[2] & ~core_reset;
  assign mem_row2_rsp_ready = row_response_ready[2] & ~core_reset;
  assign mem_col2_req_valid = column_request_valid[2] & ~core_reset;
  assign mem_col2_rsp_ready = column_response_ready[2] & ~core_reset;

  // lane 3
  rwe_lane #(
    .TAGS (TAGS)
  ) u_lane3 (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .cache_enable         (cache_enable),
    .seed                 (seed),
    .retry_limit          (retry_limit),
    .walker_limit         (walker_limit),
    .drain                (drain),
    .sweep_start          (sweep_start),
    .sweeping             (lane_sweeping[3]),
    .query_valid          (query_valid[3]),
    .query_ready          (query_ready[3]),
    .query_data           (query_data),
    .row_req_valid        (row_request_valid[3]),
    .row_req_ready        (mem_row3_req_ready),
    .row_req_tag          (mem_row3_req_tag),
    .row_req_addr         (mem_row3_req_addr),
    .row_rsp_valid        (mem_row3_rsp_valid),
    .row_rsp_ready        (row_response_ready[3]),
    .row_rsp_tag          (mem_row3_rsp_tag),
    .row_rsp_data         (mem_row3_rsp_data),
    .col_req_valid        (column_request_valid[3]),
    .col_req_ready        (mem_col3_req_ready),
    .col_req_tag          (mem_col3_req_tag),
    .col_req_addr         (mem_col3_req_addr),
    .col_rsp_valid        (mem_col3_rsp_valid),
    .col_rsp_ready        (column_response_ready[3]),
    .col_rsp_tag          (mem_col3_rsp_tag),
    .col_rsp_data         (mem_col3_rsp_data),
    .record_valid         (record_valid[3]),
    .record_ready         (record_ready),
    .record_data          (record_data[3]),
    .idle                 (lane_idle[3]),
    .event_step           (event_step[3]),
    .event_row_read       (event_row_read[3]),
    .event_column_read    (event_column_read[3]),
    .event_cache_hit      (event_cache_hit[3]),
    .event_rejection      (event_rejection[3]),
    .event_walk_done      (event_walk_done[3]),
    .event_unexpected_tag (event_unexpected_tag[3]),
    .event_parity_error   (event_parity_error[3])
  );

  assign mem_row3_req_valid = row_request_valid[3] & ~core_reset;
  assign mem_row3_rsp_ready = row_response_ready[3] & ~core_reset;
  assign mem_col3_req_valid = column_request_valid[3] & ~core_reset;
  assign mem_col3_rsp_ready = column_response_ready[3] & ~core_reset;

  // path stream
  rwe_packer u_packer (
    .clk           (clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_data   (record_data),
    .m_path_tvalid (m_path_tvalid),
    .m_path_tready (m_path_tready),
    .m_path_tdata  (m_path_tdata),
    .m_path_tkeep  (m_path_tkeep),
    .m_path_tlast  (m_path_tlast),
    .empty         (packer_empty)
  );

  // feedthrough
  rwe_feedthrough u_feedthrough (
    .clk    (clk),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

  // scan insertion connects scan_in and drives scan_out
  assign scan_out = '0;

endmodule
