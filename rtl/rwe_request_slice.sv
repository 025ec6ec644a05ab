module rwe_request_slice (
  input  logic        clk,
  input  logic        rst,

  input  logic        load,
  input  logic [6:0]  load_tag,
  input  logic [39:0] load_address,
  output logic        room,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [6:0]  req_tag,
  output logic [39:0] req_addr,
  output logic        sent,

  input  logic [6:0]  check_tag,
  output logic        holds
);

  logic        spare_valid;
  logic [6:0]  spare_tag;
  logic [39:0] spare_address;
  logic        main_free;

  // the upstream sees only the registered spare entry, so req_ready stops at this slice
  assign sent = req_valid & req_ready;
  assign main_free = ~req_valid | req_ready;
  assign room = ~spare_valid;
  assign holds = req_valid & req_tag == check_tag | spare_valid & spare_tag == check_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_free)
        req_valid <= spare_valid | load;
      spare_valid <= ~main_free & (spare_valid | load);
    end
  end

  always_ff @(posedge clk) begin
    if (main_free && spare_valid) begin
      req_tag <= spare_tag;
      req_addr <= spare_address;
    end else if (main_free && load) begin
      req_tag <= load_tag;
      req_addr <= load_address;
    end
    if (!main_free && load) begin
      spare_tag <= load_tag;
      spare_address <= load_address;
    end
  end

endmodule
