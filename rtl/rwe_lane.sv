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

  logic         admit_next;
  logic         admitted;
  logic         retired;
  logic         queue_valid;
  logic [63:0]  queue_walker;
  logic         queue_take;

  logic         merge_ready;
  logic         return_possible;
  logic         return_valid;
  logic [63:0]  return_walker;
  logic         hit_valid;
  logic [63:0]  hit_walker;
  logic [63:0]  hit_entry;
  logic         hit_take;
  logic         row_miss;
  logic [63:0]  row_miss_walker;
  logic         parity_error;

  logic         row_tag_available;
  logic [6:0]   row_free_tag;
  logic         row_room;
  logic         row_sent;
  logic         row_head_valid;
  logic [6:0]   row_head_tag;
  logic [63:0]  row_head_data;
  logic         row_head_take;
  logic         row_allocated;
  logic         row_request_holds;
  logic         row_in_flight;
  logic         row_state_read;
  logic [63:0]  row_state_data;
  logic         response_valid;
  logic [63:0]  response_walker;
  logic [63:0]  response_entry;
  logic         response_take;
  logic         row_unexpected;

  logic         retry_valid;
  logic [6:0]   retry_tag;
  logic [55:0]  retry_state;
  logic [39:0]  retry_offset;
  logic         sampler_open;
  logic         column_tag_available;
  logic [6:0]   column_free_tag;
  logic         column_allocate;
  logic         path_full;
  logic         abnormal_pending;
  logic         abnormal_write;
  logic [63:0]  abnormal_record;
  logic         walker_write;
  logic [6:0]   walker_write_address;
  logic [63:0]  walker_write_word;
  logic         draw_write;
  logic [6:0]   draw_write_address;
  logic [63:0]  draw_write_word;
  logic         column_room;
  logic         column_load;
  logic [6:0]   column_load_tag;
  logic [39:0]  column_load_address;
  logic         column_sent;

  logic         column_head_valid;
  logic [6:0]   column_head_tag;
  logic [127:0] column_head_data;
  logic         column_head_take;
  logic         column_allocated;
  logic         column_request_holds;
  logic         sampler_holds;
  logic         column_state_read;
  logic [6:0]   column_state_address;
  logic [63:0]  draw_read_word;
  logic [63:0]  walker_read_word;
  logic         record_open;
  logic         accepted;
  logic [63:0]  step_record;
  logic [6:0]   accepted_tag;
  logic         rejection;
  logic         column_unexpected;

  // admission
  rwe_query_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .query_valid (query_valid),
    .query_ready (query_ready),
    .query_data  (query_data),
    .admit_next  (admit_next),
    .admitted    (admitted),
    .head_valid  (queue_valid),
    .head_walker (queue_walker),
    .take        (queue_take)
  );

  rwe_walker_count u_count (
    .clk          (clk),
    .rst          (rst),
    .admitted     (admitted),
    .retired      (retired),
    .walker_limit (walker_limit),
    .drain        (drain),
    .admit_next   (admit_next),
    .idle         (idle)
  );

  // merger and row stage
  rwe_row_stage u_row_stage (
    .clk             (clk),
    .rst             (rst),
    .cache_enable    (cache_enable),
    .sweep_start     (sweep_start),
    .sweeping        (sweeping),
    .return_possible (return_possible),
    .return_valid    (return_valid),
    .return_walker   (return_walker),
    .query_valid     (queue_valid),
    .query_walker    (queue_walker),
    .query_take      (queue_take),
    .merge_ready     (merge_ready),
    .fill_valid      (response_take),
    .fill_vertex     (response_walker[39:0]),
    .fill_entry      (response_entry),
    .hit_valid       (hit_valid),
    .hit_walker      (hit_walker),
    .hit_entry       (hit_entry),
    .hit_take        (hit_take),
    .tag_available   (row_tag_available),
    .request_room    (row_room),
    .miss            (row_miss),
    .miss_walker     (row_miss_walker),
    .parity_error    (parity_error)
  );

  // row port
  rwe_tag_pool #(
    .TAGS (TAGS)
  ) u_row_tags (
    .clk           (clk),
    .rst           (rst),
    .available     (row_tag_available),
    .free_tag      (row_free_tag),
    .allocate      (row_miss),
    .release_valid (row_state_read),
    .release_tag   (row_head_tag),
    .check_tag     (row_head_tag),
    .allocated     (row_allocated)
  );

  rwe_ram_state u_row_state (
    .clk           (clk),
    .read_enable   (row_state_read),
    .read_address  (row_head_tag),
    .read_data     (row_state_data),
    .write_enable  (row_miss),
    .write_address (row_free_tag),
    .write_data    (row_miss_walker)
  );

  rwe_request_slice u_row_request (
    .clk          (clk),
    .rst          (rst),
    .load         (row_miss),
    .load_tag     (row_free_tag),
    .load_address (row_miss_walker[39:0]),
    .room         (row_room),
    .req_valid    (row_req_valid),
    .req_ready    (row_req_ready),
    .req_tag      (row_req_tag),
    .req_addr     (row_req_addr),
    .sent         (row_sent),
    .check_tag    (row_head_tag),
    .holds        (row_request_holds)
  );

  // a row tag is in flight from its request until its state word is read
  assign row_in_flight = row_allocated & ~row_request_holds;

  rwe_response_capture #(
    .WIDTH (64)
  ) u_row_capture (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .rsp_valid  (row_rsp_valid),
    .rsp_ready  (row_rsp_ready),
    .rsp_tag    (row_rsp_tag),
    .rsp_data   (row_rsp_data),
    .head_valid (row_head_valid),
    .head_tag   (row_head_tag),
    .head_data  (row_head_data),
    .take       (row_head_take)
  );

  rwe_row_response u_row_response (
    .clk          (clk),
    .rst          (rst),
    .drain        (drain),
    .head_valid   (row_head_valid),
    .head_data    (row_head_data),
    .head_take    (row_head_take),
    .in_flight    (row_in_flight),
    .state_read   (row_state_read),
    .state_data   (row_state_data),
    .walker_valid (response_valid),
    .walker       (response_walker),
    .entry        (response_entry),
    .taken        (response_take),
    .unexpected   (row_unexpected)
  );

  // sampler
  rwe_sampler u_sampler (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .seed             (seed),
    .retry_valid      (retry_valid),
    .retry_tag        (retry_tag),
    .retry_state      (retry_state),
    .retry_offset     (retry_offset),
    .open             (sampler_open),
    .hit_valid        (hit_valid),
    .hit_walker       (hit_walker),
    .hit_entry        (hit_entry),
    .hit_take         (hit_take),
    .response_valid   (response_valid),
    .response_walker  (response_walker),
    .response_entry   (response_entry),
    .response_take    (response_take),
    .tag_available    (column_tag_available),
    .free_tag         (column_free_tag),
    .allocate         (column_allocate),
    .path_full        (path_full),
    .abnormal_pending (abnormal_pending),
    .abnormal_write   (abnormal_write),
    .abnormal_record  (abnormal_record),
    .walker_write     (walker_write),
    .walker_address   (walker_write_address),
    .walker_word      (walker_write_word),
    .draw_write       (draw_write),
    .draw_address     (draw_write_address),
    .draw_word        (draw_write_word),
    .request_room     (column_room),
    .request_load     (column_load),
    .request_tag      (column_load_tag),
    .request_address  (column_load_address),
    .check_tag        (column_head_tag),
    .holds            (sampler_holds)
  );

  // column port
  rwe_tag_pool #(
    .TAGS (TAGS)
  ) u_column_tags (
    .clk           (clk),
    .rst           (rst),
    .available     (column_tag_available),
    .free_tag      (column_free_tag),
    .allocate      (column_allocate),
    .release_valid (accepted),
    .release_tag   (accepted_tag),
    .check_tag     (column_head_tag),
    .allocated     (column_allocated)
  );

  rwe_ram_state u_draw_state (
    .clk           (clk),
    .read_enable   (column_state_read),
    .read_address  (column_state_address),
    .read_data     (draw_read_word),
    .write_enable  (draw_write),
    .write_address (draw_write_address),
    .write_data    (draw_write_word)
  );

  rwe_ram_state u_walker_state (
    .clk           (clk),
    .read_enable   (column_state_read),
    .read_address  (column_state_address),
    .read_data     (walker_read_word),
    .write_enable  (walker_write),
    .write_address (walker_write_address),
    .write_data    (walker_write_word)
  );

  rwe_request_slice u_column_request (
    .clk          (clk),
    .rst          (rst),
    .load         (column_load),
    .load_tag     (column_load_tag),
    .load_address (column_load_address),
    .room         (column_room),
    .req_valid    (col_req_valid),
    .req_ready    (col_req_ready),
    .req_tag      (col_req_tag),
    .req_addr     (col_req_addr),
    .sent         (column_sent),
    .check_tag    (column_head_tag),
    .holds        (column_request_holds)
  );

  rwe_response_capture #(
    .WIDTH (128)
  ) u_column_capture (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .rsp_valid  (col_rsp_valid),
    .rsp_ready  (col_rsp_ready),
    .rsp_tag    (col_rsp_tag),
    .rsp_data   (col_rsp_data),
    .head_valid (column_head_valid),
    .head_tag   (column_head_tag),
    .head_data  (column_head_data),
    .take       (column_head_take)
  );

  // an abnormal end from the sampler has the path buffer's write port first
  assign record_open = ~path_full & ~abnormal_pending;

  rwe_column_response u_column_response (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .drain           (drain),
    .retry_limit     (retry_limit),
    .head_valid      (column_head_valid),
    .head_tag        (column_head_tag),
    .head_data       (column_head_data),
    .head_take       (column_head_take),
    .allocated       (column_allocated),
    .held            (sampler_holds | column_request_holds),
    .state_read      (column_state_read),
    .state_address   (column_state_address),
    .draw_word       (draw_read_word),
    .walker_word     (walker_read_word),
    .merge_ready     (merge_ready),
    .record_open     (record_open),
    .return_possible (return_possible),
    .return_valid    (return_valid),
    .return_walker   (return_walker),
    .accepted        (accepted),
    .record_data     (step_record),
    .accepted_tag    (accepted_tag),
    .retry_valid     (retry_valid),
    .retry_tag       (retry_tag),
    .retry_state     (retry_state),
    .retry_offset    (retry_offset),
    .retry_taken     (sampler_open),
    .rejection       (rejection),
    .unexpected      (column_unexpected)
  );

  // record writer
  assign retired = abnormal_write | accepted & step_record[63];

  rwe_path_buffer u_path (
    .clk          (clk),
    .rst          (rst),
    .write        (abnormal_write | accepted),
    .write_data   (abnormal_write ? abnormal_record : step_record),
    .full         (path_full),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data)
  );

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_step <= 1'b0;
      event_row_read <= 1'b0;
      event_column_read <= 1'b0;
      event_cache_hit <= 1'b0;
      event_rejection <= 1'b0;
      event_walk_done <= 1'b0;
      event_unexpected_tag <= 2'b00;
      event_parity_error <= 1'b0;
    end else begin
      event_step <= accepted;
      event_row_read <= row_sent;
      event_column_read <= column_sent;
      event_cache_hit <= hit_take;
      event_rejection <= rejection;
      event_walk_done <= retired;
      event_unexpected_tag <= {column_unexpected, row_unexpected};
      event_parity_error <= parity_error;
    end
  end

endmodule
