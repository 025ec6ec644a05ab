module rwe_tag_pool #(
  parameter int TAGS = 128
) (
  input  logic       clk,
  input  logic       rst,

  // lowest free tag, handed out when allocate is high
  output logic       available,
  output logic [6:0] free_tag,
  input  logic       allocate,
  input  logic       release_valid,
  input  logic [6:0] release_tag,

  input  logic [6:0] check_tag,
  output logic       allocated
);

  logic [127:0] free;
  logic [255:1] found;
  logic [255:1] found_two;
  logic [6:0]   lowest [1:255];

  // find-first over the registered bitmap, as a binary tree with the tags at its leaves
  for (genvar tag = 0; tag < 128; tag++) begin : g_leaf
    assign found[128 + tag] = free[tag];
    assign found_two[128 + tag] = 1'b0;
    assign lowest[128 + tag] = 7'(tag);
  end

  for (genvar node = 1; node < 128; node++) begin : g_node
    assign found[node] = found[2 * node] | found[2 * node + 1];
    assign found_two[node] = found_two[2 * node] | found_two[2 * node + 1] | found[2 * node] & found[2 * node + 1];
    assign lowest[node] = found[2 * node] ? lowest[2 * node] : lowest[2 * node + 1];
  end

  assign free_tag = lowest[1];

  assign allocated = ~free[check_tag] & (32'(check_tag) < TAGS);

  // bitmap, with the tag decoders split in two to share their terms
  function automatic logic [127:0] decode(logic enable, logic [6:0] tag);
    logic [7:0]   low;
    logic [15:0]  high;
    logic [127:0] mask;
    low = 8'd1 << tag[2:0];
    high = enable ? 16'd1 << tag[6:3] : 16'd0;
    for (int index = 0; index < 128; index++)
      mask[index] = low[index % 8] & high[index / 8];
    return mask;
  endfunction

  // available is registered from the next bitmap, because the stall logic of the lane starts from it
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= 128'((129'd1 << TAGS) - 129'd1);
      available <= 1'b1;
    end else begin
      free <= free & ~decode(allocate, free_tag) | decode(release_valid, release_tag);
      available <= release_valid | (allocate ? found_two[1] : found[1]);
    end
  end

endmodule
