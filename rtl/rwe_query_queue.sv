module rwe_query_queue (
  input  logic        clk,
  input  logic        rst,

  input  logic        query_valid,
  output logic        query_ready,
  input  logic [63:0] query_data,
  input  logic        admit_next,
  output logic        admitted,

  output logic        head_valid,
  output logic [63:0] head_walker,
  input  logic        take
);

  logic        second_valid;
  logic [63:0] second_data;
  logic [63:0] head_data;
  logic        head_free;
  logic        second_valid_next;
  logic        head_valid_next;

  assign admitted = query_valid & query_ready;
  assign head_free = ~head_valid | take;
  assign second_valid_next = ~head_free & (second_valid | admitted);
  assign head_valid_next = ~head_free | second_valid | admitted;

  // ready is a register and covers the query that may arrive in the cycle it falls
  always_ff @(posedge clk) begin
    if (rst) begin
      query_ready <= 1'b0;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      query_ready <= admit_next & ~second_valid_next;
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && second_valid)
      head_data <= second_data;
    else if (head_free && admitted)
      head_data <= query_data;
    if (admitted && !head_free)
      second_data <= query_data;
  end

  // walker word: vertex, query tag, remaining steps, mode
  assign head_walker = {head_data[63:62], head_data[49:40], head_data[61:50], head_data[39:0]};

endmodule
