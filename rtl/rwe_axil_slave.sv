module rwe_axil_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // register access
  output logic        write_valid,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:0] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic        awready;
  logic        wready;
  logic        bvalid;
  logic        arready;
  logic        rvalid;
  logic        address_held;
  logic        data_held;
  logic        read_held;
  logic        write_failed;
  logic        read_failed;
  logic [31:0] rdata;

  logic aw_transfer;
  logic w_transfer;
  logic ar_transfer;
  logic address_held_next;
  logic data_held_next;

  assign s_axil_awready = awready & ~rst;
  assign s_axil_wready = wready & ~rst;
  assign s_axil_bvalid = bvalid & ~rst;
  assign s_axil_arready = arready & ~rst;
  assign s_axil_rvalid = rvalid & ~rst;
  assign s_axil_rdata = rdata;

  // bit 0 of a response is always 0, since only OKAY (2'b00) and SLVERR (2'b10) are given
  assign s_axil_bresp = {write_failed, 1'b0};
  assign s_axil_rresp = {read_failed, 1'b0};

  assign aw_transfer = s_axil_awvalid & s_axil_awready;
  assign w_transfer = s_axil_wvalid & s_axil_wready;
  assign ar_transfer = s_axil_arvalid & s_axil_arready;

  // write, once both address and data are held
  assign write_valid = address_held & data_held;
  assign address_held_next = (address_held | aw_transfer) & ~write_valid;
  assign data_held_next = (data_held | w_transfer) & ~write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      write_failed <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      awready <= ~address_held_next & ~write_valid & ~bvalid;
      wready <= ~data_held_next & ~write_valid & ~bvalid;
      if (write_valid)
        bvalid <= 1'b1;
      else if (s_axil_bready)
        bvalid <= 1'b0;
      if (write_valid)
        write_failed <= write_error;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_transfer)
      write_address <= s_axil_awaddr;
    if (w_transfer) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // read, answered at the edge after the address is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      read_held <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      read_failed <= 1'b0;
    end else begin
      read_held <= ar_transfer;
      arready <= ~ar_transfer & ~read_held & ~rvalid;
      if (read_held)
        rvalid <= 1'b1;
      else if (s_axil_rready)
        rvalid <= 1'b0;
      if (read_held)
        read_failed <= read_error;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_transfer)
      read_address <= s_axil_araddr;
  end

  always_ff @(posedge clk) begin
    if (rst)
      rdata <= '0;
    else if (read_held)
      rdata <= read_data;
  end

endmodule
