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
  logic       retired_last;

  // a walker counts from its admission until its last record is written
  // the retirement is late in its cycle, so it is registered and taken off one cycle after
  assign live_admitted = live + 9'(admitted);
  assign admit_next = ~drain & (live_admitted < walker_limit);

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 9'd0;
      retired_last <= 1'b0;
      idle <= 1'b1;
    end else begin
      live <= live_admitted - 9'(retired_last);
      retired_last <= retired;
      idle <= ~admitted & (live == 9'd0 | live == 9'd1 & retired_last);
    end
  end

endmodule
