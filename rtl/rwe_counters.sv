module rwe_counters (
  input  logic             clk,
  input  logic             rst,

  input  logic             query_accepted,
  input  logic [3:0]       event_step,
  input  logic [3:0]       event_row_read,
  input  logic [3:0]       event_column_read,
  input  logic [3:0]       event_cache_hit,
  input  logic [3:0]       event_rejection,
  input  logic [3:0]       event_walk_done,
  input  logic [3:0][1:0]  event_unexpected_tag,
  input  logic [3:0]       event_parity_error,

  output logic [31:0]      queries,
  output logic [31:0]      walks,
  output logic [31:0]      unexpected_tags,
  output logic [31:0]      parity_errors,
  output logic [3:0][31:0] steps,
  output logic [3:0][31:0] row_reads,
  output logic [3:0][31:0] column_reads,
  output logic [3:0][31:0] cache_hits,
  output logic [3:0][31:0] rejections
);

  logic            query_pulse;
  logic [3:0]      step_pulse;
  logic [3:0]      row_read_pulse;
  logic [3:0]      column_read_pulse;
  logic [3:0]      cache_hit_pulse;
  logic [3:0]      rejection_pulse;
  logic [3:0]      walk_done_pulse;
  logic [7:0]      unexpected_tag_pulse;
  logic [3:0]      parity_error_pulse;

  logic [2:0] walk_increment;
  logic [3:0] unexpected_increment;
  logic [2:0] parity_increment;

  // events are registered here, since the lanes lie across the whole width
  always_ff @(posedge clk) begin
    if (rst) begin
      query_pulse <= 1'b0;
      step_pulse <= '0;
      row_read_pulse <= '0;
      column_read_pulse <= '0;
      cache_hit_pulse <= '0;
      rejection_pulse <= '0;
      walk_done_pulse <= '0;
      unexpected_tag_pulse <= '0;
      parity_error_pulse <= '0;
    end else begin
      query_pulse <= query_accepted;
      step_pulse <= event_step;
      row_read_pulse <= event_row_read;
      column_read_pulse <= event_column_read;
      cache_hit_pulse <= event_cache_hit;
      rejection_pulse <= event_rejection;
      walk_done_pulse <= event_walk_done;
      unexpected_tag_pulse <= event_unexpected_tag;
      parity_error_pulse <= event_parity_error;
    end
  end

  // events of all lanes
  always_comb begin
    walk_increment = '0;
    unexpected_increment = '0;
    parity_increment = '0;
    for (int lane = 0; lane < 4; lane++) begin
      walk_increment = walk_increment + 3'(walk_done_pulse[lane]);
      parity_increment = parity_increment + 3'(parity_error_pulse[lane]);
    end
    for (int port = 0; port < 8; port++)
      unexpected_increment = unexpected_increment + 4'(unexpected_tag_pulse[port]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queries <= '0;
      walks <= '0;
      unexpected_tags <= '0;
      parity_errors <= '0;
      steps <= '0;
      row_reads <= '0;
      column_reads <= '0;
      cache_hits <= '0;
      rejections <= '0;
    end else begin
      queries <= queries + 32'(query_pulse);
      walks <= walks + 32'(walk_increment);
      unexpected_tags <= unexpected_tags + 32'(unexpected_increment);
      parity_errors <= parity_errors + 32'(parity_increment);
      for (int lane = 0; lane < 4; lane++) begin
        steps[lane] <= steps[lane] + 32'(step_pulse[lane]);
        row_reads[lane] <= row_reads[lane] + 32'(row_read_pulse[lane]);
        column_reads[lane] <= column_reads[lane] + 32'(column_read_pulse[lane]);
        cache_hits[lane] <= cache_hits[lane] + 32'(cache_hit_pulse[lane]);
        rejections[lane] <= rejections[lane] + 32'(rejection_pulse[lane]);
      end
    end
  end

endmodule
