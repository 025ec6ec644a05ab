module rwe_row_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        cache_enable,
  input  logic        sweep_start,
  output logic        sweeping,

  // merger
  input  logic        return_possible,
  input  logic        return_valid,
  input  logic [63:0] return_walker,
  input  logic        query_valid,
  input  logic [63:0] query_walker,
  output logic        query_take,
  output logic        merge_ready,

  // cache fill from the row response stage
  input  logic        fill_valid,
  input  logic [39:0] fill_vertex,
  input  logic [63:0] fill_entry,

  // hit toward the sampler
  output logic        hit_valid,
  output logic [63:0] hit_walker,
  output logic [63:0] hit_entry,
  input  logic        hit_take,

  // miss toward the row port
  input  logic        tag_available,
  input  logic        request_room,
  output logic        miss,
  output logic [63:0] miss_walker,

  output logic        parity_error
);

  logic        lookup_valid;
  logic [63:0] lookup_walker;

  logic        compare_valid;
  logic [63:0] compare_walker;
  logic        compare_read;
  logic        compare_held;
  logic        held_hit;
  logic        held_error;
  logic [63:0] held_entry;

  logic        decide_valid;
  logic [63:0] decide_walker;
  logic        decide_hit;
  logic [63:0] decide_entry;

  logic        fill_pending;
  logic [39:0] fill_pending_vertex;
  logic [63:0] fill_pending_entry;
  logic [6:0]  fill_age;
  logic [7:0]  sweep_index;

  logic        decide_ready;
  logic        compare_ready;
  logic        compare_stalled;
  logic        lookup_ready;
  logic        lookup_advance;
  logic        fill_due;
  logic        merge;
  logic        cache_read;
  logic        fill_write;
  logic        fill_load;
  logic [7:0]  cache_address;
  logic [33:0] fill_tag_word;
  logic [33:0] tag_word;
  logic [63:0] data_word;
  logic        tag_match;
  logic        parity_ok;
  logic        live_hit;
  logic        live_error;
  logic        compare_hit;
  logic        compare_error;
  logic [63:0] compare_entry;

  // stage flow
  assign miss = decide_valid & ~hit_take & tag_available & request_room;
  assign decide_ready = ~decide_valid | hit_take | miss;
  assign compare_ready = ~compare_valid | decide_ready;
  assign compare_stalled = compare_valid & ~decide_ready;
  assign lookup_ready = ~lookup_valid | compare_ready;
  assign lookup_advance = lookup_valid & compare_ready;

  // merger, held for a cycle when the fill has waited too long, so that the cache port is free next cycle
  assign fill_due = fill_pending & (&fill_age);
  assign merge_ready = lookup_ready & ~(fill_due & ~fill_write);
  assign query_take = merge_ready & query_valid & ~return_possible;
  assign merge = return_valid | query_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      compare_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      lookup_valid <= merge | (lookup_valid & ~compare_ready);
      compare_valid <= lookup_advance | compare_stalled;
      decide_valid <= (compare_valid & decide_ready) | (decide_valid & ~decide_ready);
    end
  end

  // a query waits while a step that may return is decided, so that the late accept selects no data
  always_ff @(posedge clk) begin
    if (merge_ready)
      lookup_walker <= return_possible ? return_walker : query_walker;
    if (lookup_advance) begin
      compare_walker <= lookup_walker;
      compare_read <= cache_read;
    end
    if (compare_valid && decide_ready) begin
      decide_walker <= compare_walker;
      decide_hit <= compare_hit;
      decide_entry <= compare_entry;
    end
  end

  // cache port: sweep, then lookup, then fill
  assign cache_read = lookup_advance & cache_enable & ~sweeping;
  assign fill_write = fill_pending & ~sweeping & ~cache_read & ~compare_stalled;
  assign cache_address = sweeping ? sweep_index : cache_read ? lookup_walker[7:0] : fill_pending_vertex[7:0];
  assign fill_tag_word = {~^fill_pending_vertex[39:8], 1'b1, fill_pending_vertex[39:8]};

  rwe_ram_cache_tag u_tags (
    .clk          (clk),
    .enable       (sweeping | cache_read | fill_write),
    .write_enable (sweeping | fill_write),
    .address      (cache_address),
    .write_data   (sweeping ? 34'd0 : fill_tag_word),
    .read_data    (tag_word)
  );

  rwe_ram_cache_data u_data (
    .clk          (clk),
    .enable       (cache_read | fill_write),
    .write_enable (fill_write),
    .address      (cache_address),
    .write_data   (fill_pending_entry),
    .read_data    (data_word)
  );

  // tag compare, from the SRAM outputs or from the holding register while stalled
  assign tag_match = tag_word[32] & (tag_word[31:0] == compare_walker[39:8]);
  assign parity_ok = ~^tag_word;
  assign live_hit = compare_read & tag_match & parity_ok;
  assign live_error = compare_read & ~parity_ok;

  assign compare_hit = compare_held ? held_hit : live_hit;
  assign compare_error = compare_held ? held_error : live_error;
  assign compare_entry = compare_held ? held_entry : data_word;

  always_ff @(posedge clk) begin
    if (rst)
      compare_held <= 1'b0;
    else
      compare_held <= compare_stalled;
  end

  always_ff @(posedge clk) begin
    if (compare_stalled && !compare_held) begin
      held_hit <= live_hit;
      held_error <= live_error;
      held_entry <= data_word;
    end
  end

  assign parity_error = compare_valid & decide_ready & compare_error;

  // decision
  assign hit_valid = decide_valid & decide_hit;
  assign hit_walker = decide_walker;
  assign hit_entry = decide_entry;
  assign miss_walker = decide_walker;

  // fill register, its age runs from when it was first occupied
  assign fill_load = fill_valid & cache_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= 1'b0;
      fill_age <= 7'd0;
    end else begin
      fill_pending <= ~sweeping & (fill_load | (fill_pending & ~fill_write));
      if (!fill_pending || fill_write)
        fill_age <= 7'd0;
      else if (!fill_due)
        fill_age <= fill_age + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_pending_vertex <= fill_vertex;
      fill_pending_entry <= fill_entry;
    end
  end

  // invalidate sweep after reset and on request
  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      sweeping <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 8'd1;
      if (&sweep_index)
        sweeping <= 1'b0;
    end
  end

endmodule
