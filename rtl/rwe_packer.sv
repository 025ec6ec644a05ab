module rwe_packer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [3:0]       record_valid,
  output logic             record_ready,
  input  logic [3:0][63:0] record_data,

  output logic             m_path_tvalid,
  input  logic             m_path_tready,
  output logic [255:0]     m_path_tdata,
  output logic [31:0]      m_path_tkeep,
  output logic             m_path_tlast,

  output logic             empty
);

  logic             out_valid;
  logic [3:0][63:0] out_data;
  logic [3:0]       out_keep;
  logic             out_last;
  logic             skid_valid;
  logic [3:0][63:0] skid_data;
  logic [3:0]       skid_keep;
  logic             skid_last;

  logic [3:0][63:0] beat_data;
  logic             beat_last;
  logic             beat_valid;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             out_clock;
  logic             skid_clock;

  // one beat from the head record of every lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      beat_data[lane] = record_valid[lane] ? record_data[lane] : 64'd0;
  end

  assign beat_last = beat_data[0][63] | beat_data[1][63] | beat_data[2][63] | beat_data[3][63];

  assign record_ready = ~skid_valid;
  assign beat_valid = |record_valid & ~skid_valid;

  // output register with skid
  assign out_free = ~out_valid | m_path_tready;
  // the output register also loads in reset, where the beat is all zero, to keep the port known
  assign out_load = rst | (out_free & (skid_valid | beat_valid));
  assign skid_load = ~out_free & beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free)
        out_valid <= skid_valid | beat_valid;
      skid_valid <= ~out_free & (skid_valid | beat_valid);
    end
  end

  rwe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  rwe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    if (skid_valid) begin
      out_data <= skid_data;
      out_keep <= skid_keep;
      out_last <= skid_last;
    end else begin
      out_data <= beat_data;
      out_keep <= record_valid;
      out_last <= beat_last;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_data;
    skid_keep <= record_valid;
    skid_last <= beat_last;
  end

  assign m_path_tvalid = out_valid & ~rst;
  assign m_path_tdata = out_data;
  assign m_path_tlast = out_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      m_path_tkeep[8*lane +: 8] = {8{out_keep[lane]}};
  end

  assign empty = ~out_valid & ~skid_valid;

endmodule
