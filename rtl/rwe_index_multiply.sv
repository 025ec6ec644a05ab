module rwe_index_multiply (
  input  logic        clk,
  input  logic [39:0] draw,
  input  logic [23:0] degree,
  input  logic [39:0] offset,
  output logic [39:0] address
);

  localparam int DIGITS = 13;
  localparam int WIDTH = 67;
  localparam int LEVELS = 6;

  // each row stands in for its sign extension with an inverted sign bit just above its top bit,
  // so the rows add up to draw * degree plus this constant, which the address add takes off again
  function automatic logic [79:0] sign_bias();
    logic [79:0] bias;
    bias = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      bias[41 + 2 * digit] = 1'b1;
    return bias;
  endfunction

  function automatic int rows_at(int level);
    int rows;
    rows = DIGITS + 1;
    for (int step = 0; step < level; step++)
      rows = 2 * (rows / 3) + rows % 3;
    return rows;
  endfunction

  logic [25:0]       multiplier;
  logic [DIGITS-1:0] negative;
  logic [WIDTH-1:0]  sum;
  logic [WIDTH-1:0]  carry;
  logic [39:0]       stage_offset;

  // radix-4 Booth rows, the last row takes the +1 of every negated digit
  assign multiplier = {2'b00, degree};

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_at(level);
    logic [WIDTH-1:0] rows [ROWS];
    if (level == 0) begin : g_booth
      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic        low;
        logic        middle;
        logic        high;
        logic        single;
        logic        double;
        logic [40:0] magnitude;
        assign low = digit == 0 ? 1'b0 : multiplier[2*digit-1];
        assign middle = multiplier[2*digit];
        assign high = multiplier[2*digit+1];
        assign single = middle ^ low;
        assign double = high & ~middle & ~low | ~high & middle & low;
        assign negative[digit] = high;
        assign magnitude = {41{single}} & {1'b0, draw} | {41{double}} & {draw, 1'b0};
        assign rows[digit] = WIDTH'({~high, magnitude ^ {41{high}}}) << (2 * digit);
      end
      logic [WIDTH-1:0] increments;
      always_comb begin
        increments = '0;
        for (int digit = 0; digit < DIGITS; digit++)
          increments[2*digit] = negative[digit];
      end
      assign rows[DIGITS] = increments;
    end else begin : g_compress
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        assign first = g_level[level-1].rows[3*group];
        assign second = g_level[level-1].rows[3*group+1];
        assign third = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group+1] = (first & second | first & third | second & third) << 1;
      end
      for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_rest
        assign rows[rest - GROUPS] = g_level[level-1].rows[rest];
      end
    end
  end

  // carry-save result registered, the carry-propagate add follows in the next stage
  always_ff @(posedge clk) begin
    sum <= g_level[LEVELS].rows[0];
    carry <= g_level[LEVELS].rows[1];
    stage_offset <= offset;
  end

  // offset plus the upper product bits, modulo 2**40
  assign address = 40'(({stage_offset, 40'd0} + 80'(sum) + 80'(carry) - sign_bias()) >> 40);

endmodule
