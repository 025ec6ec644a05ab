module rwe_prefix_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum
);

  // Brent-Kung carry tree, which maps to fewer cells than the flow's default adder at the same delay
  localparam int SPAN = 1 << $clog2(WIDTH);
  localparam int UP = $clog2(WIDTH);
  localparam int LEVELS = 2 * UP - 1;

  logic [SPAN-1:0] generate_level [LEVELS+1];
  logic [SPAN-1:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate;

  assign propagate = first ^ second;
  assign generate_level[0] = SPAN'(first & second);
  assign propagate_level[0] = SPAN'(propagate);

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int REACH = level < UP ? 1 << level : 1 << (LEVELS - 1 - level);
    for (genvar position = 0; position < SPAN; position++) begin : g_position
      localparam bit UP_NODE = level < UP && position % (2 * REACH) == 2 * REACH - 1;
      localparam bit DOWN_NODE = level >= UP && position % (2 * REACH) == REACH - 1 && position >= 2 * REACH;
      if (UP_NODE || DOWN_NODE) begin : g_node
        assign generate_level[level+1][position] = generate_level[level][position] | propagate_level[level][position] & generate_level[level][position-REACH];
        assign propagate_level[level+1][position] = propagate_level[level][position] & propagate_level[level][position-REACH];
      end else begin : g_pass
        assign generate_level[level+1][position] = generate_level[level][position];
        assign propagate_level[level+1][position] = propagate_level[level][position];
      end
    end
  end

  assign sum = propagate ^ {generate_level[LEVELS][WIDTH-2:0], 1'b0};

endmodule
