module rwe_column_response (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         drain,
  input  logic [7:0]   retry_limit,

  // captured response
  input  logic         head_valid,
  input  logic [6:0]   head_tag,
  input  logic [127:0] head_data,
  output logic         head_take,
  input  logic         allocated,
  input  logic         held,

  // column state stores
  output logic         state_read,
  output logic [6:0]   state_address,
  input  logic [63:0]  draw_word,
  input  logic [63:0]  walker_word,

  // outcomes
  input  logic         merge_ready,
  input  logic         record_open,
  output logic         return_possible,
  output logic         return_valid,
  output logic [63:0]  return_walker,
  output logic         accepted,
  output logic [63:0]  record_data,
  output logic [6:0]   accepted_tag,

  output logic         retry_valid,
  output logic [6:0]   retry_tag,
  output logic [55:0]  retry_state,
  output logic [39:0]  retry_offset,
  input  logic         retry_taken,

  output logic         rejection,
  output logic         unexpected
);

  logic         decide_valid;
  logic [6:0]   decide_tag;
  logic [127:0] decide_entry;

  logic         in_flight;
  logic         answer;
  logic         go;
  logic [39:0]  neighbor;
  logic [39:0]  alias_neighbor;
  logic [23:0]  alias_threshold;
  logic [23:0]  weight;
  logic [23:0]  coin;
  logic [39:0]  offset;
  logic [11:0]  query_tag;
  logic [9:0]   remaining;
  logic [1:0]   mode;
  logic [7:0]   attempt;
  logic [23:0]  degree;
  logic [8:0]   attempt_next;
  logic         accept;
  logic         last;
  logic [39:0]  next_vertex;
  logic [9:0]   remaining_next;
  logic         decide_clock;

  // a tag is in flight while it is allocated and no stage of the lane holds it
  assign in_flight = allocated & ~held & ~(decide_valid & decide_tag == head_tag) & ~(retry_valid & retry_tag == head_tag);

  // the decision waits for every place that an outcome may need
  assign go = decide_valid & merge_ready & record_open & (~retry_valid | retry_taken);
  assign head_take = head_valid & (~in_flight | ~decide_valid | go);
  assign answer = head_take & in_flight;
  assign unexpected = head_take & ~in_flight & ~drain;

  // a stalled decision reads its own tag again, because the store output lasts one cycle
  assign state_read = answer | decide_valid & ~go;
  assign state_address = decide_valid & ~go ? decide_tag : head_tag;

  always_ff @(posedge clk) begin
    if (rst)
      decide_valid <= 1'b0;
    else
      decide_valid <= answer | (decide_valid & ~go);
  end

  rwe_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (decide_clock)
  );

  always_ff @(posedge decide_clock) begin
    decide_tag <= head_tag;
    decide_entry <= head_data;
  end

  // fields
  assign neighbor = decide_entry[39:0];
  assign alias_neighbor = decide_entry[79:40];
  assign alias_threshold = decide_entry[103:80];
  assign weight = decide_entry[127:104];
  assign offset = draw_word[39:0];
  assign coin = draw_word[63:40];
  assign query_tag = walker_word[11:0];
  assign remaining = walker_word[21:12];
  assign mode = walker_word[23:22];
  assign attempt = walker_word[31:24];
  assign degree = walker_word[55:32];

  // step decision
  assign attempt_next = {1'b0, attempt} + 9'd1;
  assign accept = mode != 2'd2 || coin < weight || attempt_next >= {1'b0, retry_limit};
  assign next_vertex = mode == 2'd1 && coin >= alias_threshold ? alias_neighbor : neighbor;
  assign remaining_next = remaining - 10'd1;
  assign last = remaining == 10'd1;

  assign accepted = go & accept;
  assign accepted_tag = decide_tag;
  assign rejection = go & ~accept;
  assign record_data = {last, 1'b0, remaining_next, query_tag, next_vertex};
  assign return_possible = go & ~last;
  assign return_valid = accepted & ~last;
  assign return_walker = {mode, remaining_next, query_tag, next_vertex};

  // rejected draws go back to the sampler with their tag
  always_ff @(posedge clk) begin
    if (rst)
      retry_valid <= 1'b0;
    else
      retry_valid <= rejection | (retry_valid & ~retry_taken);
  end

  always_ff @(posedge clk) begin
    if (rejection) begin
      retry_tag <= decide_tag;
      retry_state <= {degree, attempt_next[7:0], mode, remaining, query_tag};
      retry_offset <= offset;
    end
  end

endmodule
