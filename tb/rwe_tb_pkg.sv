`timescale 1ns/1ps

package rwe_tb_pkg;

  typedef struct packed {
    logic [39:0] vertex;
    logic [9:0]  remaining;
    logic [11:0] tag;
    logic [1:0]  mode;
  } walker_t;

  typedef enum int {
    SHAPE_MIXED,
    SHAPE_DISTINCT_INDEX,
    SHAPE_SHARED_INDEX,
    SHAPE_RANDOM
  } shape_t;

  // column entries in this address region carry weight 0, so rejection walks
  // there run up to the retry limit
  localparam logic [7:0] ZERO_WEIGHT_REGION = 8'hA5;

  logic [63:0]  row_table [logic [39:0]];
  logic [127:0] column_table [logic [39:0]];
  bit           column_listed;
  logic [39:0]  vertices [$];
  logic [63:0]  graph_key;

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s", message);
    $error("%s", message);
  endfunction

  // random numbers
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] next_random(inout logic [63:0] state);
    state = state + 64'h9E3779B97F4A7C15;
    return mix64(state);
  endfunction

  function automatic int unsigned random_below(inout logic [63:0] state, input int unsigned bound);
    logic [63:0] value;
    value = next_random(state);
    if (bound == 0)
      return 0;
    return int'(value[31:0] % bound);
  endfunction

  function automatic int random_range(inout logic [63:0] state, input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random_below(state, high - low + 1));
  endfunction

  // walk hash
  function automatic logic [63:0] rotl(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic logic [63:0] walk_hash(input logic [63:0] seed, input logic [39:0] offset,
                                            input logic [11:0] tag, input logic [9:0] remaining,
                                            input logic [7:0] attempt);
    logic [63:0] key;
    logic [63:0] x0;
    logic [63:0] x1;
    logic [63:0] x2;
    logic [63:0] x3;
    key = {tag, remaining, 2'b0, offset} ^ {8{attempt}};
    x0 = key ^ seed;
    x1 = (x0 + 64'h9E3779B97F4A7C15) ^ rotl(x0, 19) ^ rotl(x0, 41);
    x2 = (x1 + rotl(seed, 32)) ^ rotl(x1, 13) ^ rotl(x1, 29);
    x3 = (x2 + 64'hBF58476D1CE4E5B9) ^ rotl(x2, 23) ^ rotl(x2, 47);
    return (x3 + seed) ^ rotl(x3, 7) ^ rotl(x3, 37);
  endfunction

  function automatic logic [39:0] column_index(input logic [63:0] hash, input logic [39:0] offset,
                                               input logic [23:0] degree);
    logic [63:0] product;
    product = {24'b0, hash[39:0]} * {40'b0, degree};
    return offset + {16'b0, product[63:40]};
  endfunction

  // graph
  function automatic bit is_vertex(input logic [39:0] vertex);
    return row_table.exists(vertex);
  endfunction

  function automatic logic [63:0] row_entry(input logic [39:0] vertex);
    if (!row_table.exists(vertex))
      return 64'b0;
    return row_table[vertex];
  endfunction

  function automatic bit is_column(input logic [39:0] index);
    return !column_listed || column_table.exists(index);
  endfunction

  function automatic logic [127:0] column_entry(input logic [39:0] index);
    logic [63:0] first;
    logic [63:0] second;
    logic [39:0] neighbor;
    logic [39:0] alias_neighbor;
    logic [23:0] threshold;
    logic [23:0] weight;
    int unsigned count;
    if (column_listed)
      return column_table.exists(index) ? column_table[index] : 128'b0;
    count = vertices.size();
    if (count == 0)
      return 128'b0;
    first = mix64(graph_key ^ {24'b0, index});
    second = mix64(first ^ 64'h632BE59BD9B4E019);
    neighbor = vertices[first[31:0] % count];
    alias_neighbor = vertices[second[31:0] % count];
    threshold = first[63:40];
    if (second[2:0] == 3'd0)
      threshold = 24'h000000;
    else if (second[2:0] == 3'd1)
      threshold = 24'hFFFFFF;
    weight = second[63:40];
    if (index[39:32] == ZERO_WEIGHT_REGION || second[5:3] == 3'd0)
      weight = 24'h000000;
    return {weight, threshold, alias_neighbor, neighbor};
  endfunction

  function automatic void clear_graph(input logic [63:0] key);
    row_table.delete();
    column_table.delete();
    column_listed = 1'b0;
    vertices.delete();
    graph_key = key;
  endfunction

  // a listed graph takes its column entries from column_table instead of the key
  function automatic void add_column(input logic [39:0] index, input logic [127:0] entry);
    column_listed = 1'b1;
    column_table[index] = entry;
  endfunction

  function automatic void add_vertex(input logic [39:0] vertex, input logic [39:0] offset,
                                     input logic [23:0] degree);
    if (!row_table.exists(vertex))
      vertices.push_back(vertex);
    row_table[vertex] = {degree, offset};
  endfunction

  // vertex numbers, degrees and offsets all come from the seed, and the shape
  // decides how vertices share vertex [7:0], the cache index
  function automatic void build_graph(input logic [63:0] seed, input shape_t shape, input int count,
                                      input int zero_permille, input int max_degree,
                                      input int excluded_index);
    logic [63:0] state;
    logic [39:0] vertex;
    logic [39:0] offset;
    logic [23:0] degree;
    bit used_index [256];
    int attempts;
    state = seed;
    clear_graph(next_random(state));
    foreach (used_index[i])
      used_index[i] = 1'b0;
    if (excluded_index >= 0)
      used_index[excluded_index] = 1'b1;
    attempts = 0;
    while (vertices.size() < count && attempts < 100 * count) begin
      attempts++;
      vertex = next_random(state);
      case (shape)
        SHAPE_MIXED:
          case (random_below(state, 4))
            0: vertex = {28'b0, vertex[11:0]};
            1: vertex = {16'b0, vertex[23:0]};
            2: if (vertices.size() > 0)
                 vertex[7:0] = vertices[random_below(state, vertices.size())][7:0];
            default: ;
          endcase
        SHAPE_DISTINCT_INDEX:
          if (used_index[vertex[7:0]])
            continue;
        SHAPE_SHARED_INDEX:
          vertex[7:0] = 8'(random_below(state, 48) * 5);
        default: ;
      endcase
      if (excluded_index >= 0 && vertex[7:0] == 8'(excluded_index))
        continue;
      if (row_table.exists(vertex))
        continue;
      used_index[vertex[7:0]] = 1'b1;
      offset = next_random(state);
      if (random_below(state, 10) == 0)
        offset[39:32] = ZERO_WEIGHT_REGION;
      if (int'(random_below(state, 1000)) < zero_permille)
        degree = 24'd0;
      else
        degree = 24'(random_range(state, 1, max_degree));
      add_vertex(vertex, offset, degree);
    end
  endfunction

  // extreme rows: the largest degrees, an offset that wraps and the
  // largest vertex numbers
  function automatic void add_extreme_vertices(input logic [63:0] seed);
    logic [63:0] state;
    state = seed;
    add_vertex(40'hFF_FFFF_FFFF, next_random(state), 24'hFFFFFF);
    add_vertex(40'h80_0000_0000, next_random(state), 24'd3000000);
    add_vertex(40'hC3_5A00_0001, next_random(state), 24'd1000001);
    add_vertex(40'hFF_FFFF_FF00, 40'hFF_FFFF_FFF0, 24'd40);
    add_vertex(40'h7F_0000_0042, {ZERO_WEIGHT_REGION, 32'h0000_1000}, 24'd9);
  endfunction

  // one step of the walk definition, giving the record and the number of
  // column reads and moving the walker on
  function automatic void walk_step(input logic [63:0] seed, input logic [7:0] retry_limit,
                                    inout walker_t walker, output logic [63:0] record,
                                    output int draws, output bit finished);
    logic [63:0] row;
    logic [39:0] offset;
    logic [23:0] degree;
    logic [63:0] hash;
    logic [127:0] entry;
    logic [23:0] coin;
    logic [39:0] next_vertex;
    int attempt;
    row = row_entry(walker.vertex);
    offset = row[39:0];
    degree = row[63:40];
    draws = 0;
    if (walker.mode == 2'd3 || walker.remaining == 10'd0 || degree == 24'd0) begin
      record = {1'b1, 1'b1, walker.remaining, walker.tag, walker.vertex};
      finished = 1'b1;
      return;
    end

    attempt = 0;
    forever begin
      hash = walk_hash(seed, offset, walker.tag, walker.remaining, 8'(attempt));
      entry = column_entry(column_index(hash, offset, degree));
      coin = hash[63:40];
      draws++;
      if (walker.mode == 2'd0) begin
        next_vertex = entry[39:0];
        break;
      end
      if (walker.mode == 2'd1) begin
        next_vertex = (coin < entry[103:80]) ? entry[39:0] : entry[79:40];
        break;
      end
      if (coin < entry[127:104] || attempt + 1 >= int'(retry_limit)) begin
        next_vertex = entry[39:0];
        break;
      end
      attempt++;
    end

    walker.remaining = walker.remaining - 10'd1;
    walker.vertex = next_vertex;
    finished = (walker.remaining == 10'd0);
    record = {finished, 1'b0, walker.remaining, walker.tag, next_vertex};
  endfunction

  function automatic logic [39:0] draw_address(input logic [63:0] seed, input walker_t walker,
                                               input int attempt);
    logic [63:0] row;
    logic [63:0] hash;
    row = row_entry(walker.vertex);
    hash = walk_hash(seed, row[39:0], walker.tag, walker.remaining, 8'(attempt));
    return column_index(hash, row[39:0], row[63:40]);
  endfunction

endpackage
