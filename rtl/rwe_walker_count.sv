module rwe_walker_count (
  input  logic       clk,
  input  logic       rst,

  input  logic       admitted,
  input  logic       retired,
  input  logic [8:0] walker_limit,
  input  logic       drain,

  output logic       admit_next,
  output logic       idle
);

  logic [8:0] live;
  logic [8:0] live_admitted;

  // a walker counts from its admission until its last record is written
  // admission looks past this cycle's retirement, which is late and frees its place one cycle after
  assign live_admitted = live + 9'(admitted);
  assign admit_next = ~drain & (live_admitted < walker_limit);

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 9'd0;
      idle <= 1'b1;
    end else begin
      live <= live_admitted - 9'(retired);
      idle <= ~admitted & (live == 9'd0 | live == 9'd1 & retired);
    end
  end

endmodule
