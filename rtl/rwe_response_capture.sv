module rwe_response_capture #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             rsp_valid,
  output logic             rsp_ready,
  input  logic [6:0]       rsp_tag,
  input  logic [WIDTH-1:0] rsp_data,

  output logic             head_valid,
  output logic [6:0]       head_tag,
  output logic [WIDTH-1:0] head_data,
  input  logic             take
);

  logic             spare_valid;
  logic [6:0]       spare_tag;
  logic [WIDTH-1:0] spare_data;
  logic             arrive;
  logic             head_free;
  logic             spare_valid_next;
  logic             head_load;
  logic             spare_load;
  logic             head_clock;
  logic             spare_clock;

  // ready is a register, so the spare entry takes the transfer that arrives in the cycle after the head stops
  assign arrive = rsp_valid & rsp_ready;
  assign head_free = ~head_valid | take;
  assign spare_valid_next = ~head_free & (spare_valid | arrive);
  assign head_load = head_free & (spare_valid | arrive);
  assign spare_load = ~head_free & arrive;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_ready <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      rsp_ready <= ~spare_valid_next;
      if (head_free)
        head_valid <= spare_valid | arrive;
      spare_valid <= spare_valid_next;
    end
  end

  rwe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  rwe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head_tag <= spare_valid ? spare_tag : rsp_tag;
    head_data <= spare_valid ? spare_data : rsp_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_tag <= rsp_tag;
    spare_data <= rsp_data;
  end

endmodule
