module rwe_row_response (
  input  logic        clk,
  input  logic        rst,
  input  logic        drain,

  // captured response
  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        head_take,
  input  logic        in_flight,

  // row state store, reading the word frees the tag
  output logic        state_read,
  input  logic [63:0] state_data,

  // walker toward the sampler and the cache fill
  output logic        walker_valid,
  output logic [63:0] walker,
  output logic [63:0] entry,
  input  logic        taken,

  output logic        unexpected
);

  logic        held;
  logic [63:0] held_walker;

  // responses without a read in flight are dropped, and after a reset they are not counted
  assign head_take = head_valid & (~in_flight | ~walker_valid | taken);
  assign state_read = head_take & in_flight;
  assign unexpected = head_take & ~in_flight & ~drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_valid <= 1'b0;
      held <= 1'b0;
    end else begin
      walker_valid <= state_read | (walker_valid & ~taken);
      held <= walker_valid & ~taken;
    end
  end

  always_ff @(posedge clk) begin
    if (state_read)
      entry <= head_data;
    if (walker_valid && !taken && !held)
      held_walker <= state_data;
  end

  assign walker = held ? held_walker : state_data;

endmodule
