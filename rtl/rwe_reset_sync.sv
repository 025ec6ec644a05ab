module rwe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic capture;
  logic synchronized;

  // plain flops, since both edges of reset_n are synchronized
  always_ff @(posedge clk) begin
    capture <= reset_n;
    synchronized <= capture;
  end

  assign reset = ~synchronized & ~test_mode;

endmodule
