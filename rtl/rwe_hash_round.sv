module rwe_hash_round #(
  parameter int FIRST = 19,
  parameter int SECOND = 41
) (
  input  logic [63:0] state,
  input  logic [63:0] addend,
  output logic [63:0] mixed
);

  logic [63:0] sum;
  logic [63:0] first_rotation;
  logic [63:0] second_rotation;

  assign sum = state + addend;
  assign first_rotation = {state[63-FIRST:0], state[63:64-FIRST]};
  assign second_rotation = {state[63-SECOND:0], state[63:64-SECOND]};
  assign mixed = sum ^ first_rotation ^ second_rotation;

endmodule
