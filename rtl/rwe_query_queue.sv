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

  logic [63:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [63:0] head_data;

  // the late take moves only the read pointer, the entries load from the early admission
  assign admitted = query_valid & query_ready;
  assign count_next = count + 2'(admitted) - 2'(take);
  assign head_valid = count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      query_ready <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      query_ready <= admit_next & count_next != 2'd2;
      write_pointer <= write_pointer ^ admitted;
      read_pointer <= read_pointer ^ take;
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (admitted)
      entry[write_pointer] <= query_data;
  end

  // walker word: vertex, query tag, remaining steps, mode
  assign head_data = entry[read_pointer];
  assign head_walker = {head_data[63:62], head_data[49:40], head_data[61:50], head_data[39:0]};

endmodule
