module rwe_lane #(
  parameter int TAGS = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // core-domain settings
  input  logic         cache_enable,
  input  logic [63:0]  seed,
  input  logic [7:0]   retry_limit,
  input  logic [8:0]   walker_limit,
  input  logic         drain,
  input  logic         sweep_start,
  output logic         sweeping,

  // queries from the distributor
  input  logic         query_valid,
  output logic         query_ready,
  input  logic [63:0]  query_data,

  // row port
  output logic         row_req_valid,
  input  logic         row_req_ready,
  output logic [6:0]   row_req_tag,
  output logic [39:0]  row_req_addr,
  input  logic         row_rsp_valid,
  output logic         row_rsp_ready,
  input  logic [6:0]   row_rsp_tag,
  input  logic [63:0]  row_rsp_data,

  // column port
  output logic         col_req_valid,
  input  logic         col_req_ready,
  output logic [6:0]   col_req_tag,
  output logic [39:0]  col_req_addr,
  input  logic         col_rsp_valid,
  output logic         col_rsp_ready,
  input  logic [6:0]   col_rsp_tag,
  input  logic [127:0] col_rsp_data,

  // path records to the packer
  output logic         record_valid,
  input  logic         record_ready,
  output logic [63:0]  record_data,

  // status and counter events, one cycle each
  output logic         idle,
  output logic         event_step,
  output logic         event_row_read,
  output logic         event_column_read,
  output logic         event_cache_hit,
  output logic         event_rejection,
  output logic         event_walk_done,
  output logic [1:0]   event_unexpected_tag,
  output logic         event_parity_error
);

endmodule
