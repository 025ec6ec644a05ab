module rwe_sampler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] seed,

  // entry, retries first, then cache hits, then row responses
  input  logic        retry_valid,
  input  logic [6:0]  retry_tag,
  input  logic [55:0] retry_state,
  input  logic [39:0] retry_offset,
  output logic        open,
  input  logic        hit_valid,
  input  logic [63:0] hit_walker,
  input  logic [63:0] hit_entry,
  output logic        hit_take,
  input  logic        response_valid,
  input  logic [63:0] response_walker,
  input  logic [63:0] response_entry,
  output logic        response_take,

  // column tags
  input  logic        tag_available,
  input  logic [6:0]  free_tag,
  output logic        allocate,

  // abnormal ends toward the path buffer
  input  logic        path_full,
  output logic        abnormal_pending,
  output logic        abnormal_write,
  output logic [63:0] abnormal_record,

  // column state stores
  output logic        walker_write,
  output logic [6:0]  walker_address,
  output logic [63:0] walker_word,
  output logic        draw_write,
  output logic [6:0]  draw_address,
  output logic [63:0] draw_word,

  // column request
  input  logic        request_room,
  output logic        request_load,
  output logic [6:0]  request_tag,
  output logic [39:0] request_address,

  // tags that the pipeline holds are not in flight
  input  logic [6:0]  check_tag,
  output logic        holds
);

  logic        entry_valid;
  logic        entry_abnormal;
  logic [6:0]  entry_tag;
  logic [55:0] entry_state;
  logic [39:0] entry_offset;

  // S1 holds the entry, S2 to S5 the hash state, and the product of S6 is kept inside the multiply
  logic        s1_valid;
  logic        s1_abnormal;
  logic [6:0]  s1_tag;
  logic [55:0] s1_state;
  logic [39:0] s1_offset;
  logic        s2_valid;
  logic        s3_valid;
  logic        s4_valid;
  logic        s5_valid;
  logic        s6_valid;
  logic [63:0] s2_hash;
  logic [63:0] s3_hash;
  logic [63:0] s4_hash;
  logic [63:0] s5_hash;
  logic [6:0]  s2_tag;
  logic [6:0]  s3_tag;
  logic [6:0]  s4_tag;
  logic [6:0]  s5_tag;
  logic [6:0]  s6_tag;
  logic [39:0] s2_offset;
  logic [39:0] s3_offset;
  logic [39:0] s4_offset;
  logic [39:0] s5_offset;
  logic [23:0] s2_degree;
  logic [23:0] s3_degree;
  logic [23:0] s4_degree;
  logic [23:0] s5_degree;

  logic        hold;
  logic        hit_abnormal;
  logic        response_abnormal;
  logic [11:0] query_tag;
  logic [9:0]  remaining;
  logic [7:0]  attempt;
  logic [63:0] key;
  logic [63:0] round_one;
  logic [63:0] round_two;
  logic [63:0] round_three;
  logic [63:0] round_four;
  logic        stage_clock;

  // the pipeline moves as one, held by a full request register or a blocked abnormal end
  assign hold = s6_valid & ~request_room | abnormal_pending & path_full;
  assign open = ~hold;

  // entry
  assign hit_abnormal = hit_walker[63:62] == 2'd3 || hit_walker[61:52] == 10'd0 || hit_entry[63:40] == 24'd0;
  assign response_abnormal = response_walker[63:62] == 2'd3 || response_walker[61:52] == 10'd0 || response_entry[63:40] == 24'd0;
  assign hit_take = hit_valid & open & ~retry_valid & (hit_abnormal | tag_available);
  assign response_take = response_valid & open & ~retry_valid & ~hit_take & (response_abnormal | tag_available);
  assign allocate = hit_take & ~hit_abnormal | response_take & ~response_abnormal;

  always_comb begin
    entry_valid = retry_valid | hit_take | response_take;
    if (retry_valid) begin
      entry_abnormal = 1'b0;
      entry_tag = retry_tag;
      entry_state = retry_state;
      entry_offset = retry_offset;
    end else if (hit_take) begin
      entry_abnormal = hit_abnormal;
      entry_tag = free_tag;
      entry_state = {hit_entry[63:40], 8'd0, hit_walker[63:40]};
      entry_offset = hit_abnormal ? hit_walker[39:0] : hit_entry[39:0];
    end else begin
      entry_abnormal = response_abnormal;
      entry_tag = free_tag;
      entry_state = {response_entry[63:40], 8'd0, response_walker[63:40]};
      entry_offset = response_abnormal ? response_walker[39:0] : response_entry[39:0];
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else if (open) begin
      s1_valid <= entry_valid;
      s2_valid <= s1_valid & ~s1_abnormal;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // stage data loads only when the pipeline moves
  rwe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (open),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    s1_abnormal <= entry_abnormal;
    s1_tag <= entry_tag;
    s1_state <= entry_state;
    s1_offset <= entry_offset;

    s2_hash <= round_one;
    s2_tag <= s1_tag;
    s2_offset <= s1_offset;
    s2_degree <= s1_state[55:32];

    s3_hash <= round_two;
    s3_tag <= s2_tag;
    s3_offset <= s2_offset;
    s3_degree <= s2_degree;

    s4_hash <= round_three;
    s4_tag <= s3_tag;
    s4_offset <= s3_offset;
    s4_degree <= s3_degree;

    s5_hash <= round_four;
    s5_tag <= s4_tag;
    s5_offset <= s4_offset;
    s5_degree <= s4_degree;

    s6_tag <= s5_tag;
  end

  // tags in the pipeline
  assign holds = s1_valid & ~s1_abnormal & s1_tag == check_tag
               | s2_valid & s2_tag == check_tag
               | s3_valid & s3_tag == check_tag
               | s4_valid & s4_tag == check_tag
               | s5_valid & s5_tag == check_tag
               | s6_valid & s6_tag == check_tag;

  // S1: abnormal end, or the walker word and the first hash round
  assign query_tag = s1_state[11:0];
  assign remaining = s1_state[21:12];
  assign attempt = s1_state[31:24];

  assign abnormal_pending = s1_valid & s1_abnormal;
  assign abnormal_write = abnormal_pending & open;
  assign abnormal_record = {2'b11, remaining, query_tag, s1_offset};

  assign walker_write = s1_valid & ~s1_abnormal;
  assign walker_address = s1_tag;
  assign walker_word = {8'd0, s1_state};

  assign key = {query_tag, remaining, 2'd0, s1_offset} ^ {8{attempt}};

  rwe_hash_round #(
    .FIRST  (19),
    .SECOND (41)
  ) u_round_one (
    .state  (key ^ seed),
    .addend (64'h9E3779B97F4A7C15),
    .mixed  (round_one)
  );

  // S2 to S4: the other rounds
  rwe_hash_round #(
    .FIRST  (13),
    .SECOND (29)
  ) u_round_two (
    .state  (s2_hash),
    .addend ({seed[31:0], seed[63:32]}),
    .mixed  (round_two)
  );

  rwe_hash_round #(
    .FIRST  (23),
    .SECOND (47)
  ) u_round_three (
    .state  (s3_hash),
    .addend (64'hBF58476D1CE4E5B9),
    .mixed  (round_three)
  );

  rwe_hash_round #(
    .FIRST  (7),
    .SECOND (37)
  ) u_round_four (
    .state  (s4_hash),
    .addend (seed),
    .mixed  (round_four)
  );

  // S5: coin and offset into the draw word
  assign draw_write = s5_valid;
  assign draw_address = s5_tag;
  assign draw_word = {s5_hash[63:40], s5_offset};

  // index multiply and offset add, with the S6 register inside
  rwe_index_multiply u_multiply (
    .clk     (stage_clock),
    .draw    (s5_hash[39:0]),
    .degree  (s5_degree),
    .offset  (s5_offset),
    .address (request_address)
  );

  // S6: column request
  assign request_load = s6_valid & open;
  assign request_tag = s6_tag;

endmodule
