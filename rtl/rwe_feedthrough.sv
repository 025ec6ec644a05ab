module rwe_feedthrough (
  input  logic         clk,
  input  logic [575:0] ft_in,
  output logic [575:0] ft_out
);

  // stage_west sits in the west column and stage_east in the east column
  logic [575:0] stage_west;
  logic [575:0] stage_east;

  always_ff @(posedge clk) begin
    stage_west <= ft_in;
    stage_east <= stage_west;
  end

  assign ft_out = stage_east;

endmodule
