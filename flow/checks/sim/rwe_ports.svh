// clocks, resets and test
logic           clk;
logic           rst_n;
logic           axil_clk;
logic           axil_rst_n;
logic           scan_en;
logic           test_mode;
logic [15:0]    scan_in;
logic [15:0]    scan_out;

// query stream
logic           s_query_tvalid;
logic           s_query_tready;
logic [63:0]    s_query_tdata;

// path stream
logic           m_path_tvalid;
logic           m_path_tready;
logic [255:0]   m_path_tdata;
logic [31:0]    m_path_tkeep;
logic           m_path_tlast;

// control
logic           s_axil_awvalid;
logic           s_axil_awready;
logic [11:0]    s_axil_awaddr;
logic           s_axil_wvalid;
logic           s_axil_wready;
logic [31:0]    s_axil_wdata;
logic [3:0]     s_axil_wstrb;
logic           s_axil_bvalid;
logic           s_axil_bready;
logic [1:0]     s_axil_bresp;
logic           s_axil_arvalid;
logic           s_axil_arready;
logic [11:0]    s_axil_araddr;
logic           s_axil_rvalid;
logic           s_axil_rready;
logic [31:0]    s_axil_rdata;
logic [1:0]     s_axil_rresp;

// lane 0 memory ports
logic           mem_row0_req_valid;
logic           mem_row0_req_ready;
logic [6:0]     mem_row0_req_tag;
logic [39:0]    mem_row0_req_addr;
logic           mem_row0_rsp_valid;
logic           mem_row0_rsp_ready;
logic [6:0]     mem_row0_rsp_tag;
logic [63:0]    mem_row0_rsp_data;
logic           mem_col0_req_valid;
logic           mem_col0_req_ready;
logic [6:0]     mem_col0_req_tag;
logic [39:0]    mem_col0_req_addr;
logic           mem_col0_rsp_valid;
logic           mem_col0_rsp_ready;
logic [6:0]     mem_col0_rsp_tag;
logic [127:0]   mem_col0_rsp_data;

// lane 1 memory ports
logic           mem_row1_req_valid;
logic           mem_row1_req_ready;
logic [6:0]     mem_row1_req_tag;
logic [39:0]    mem_row1_req_addr;
logic           mem_row1_rsp_valid;
logic           mem_row1_rsp_ready;
logic [6:0]     mem_row1_rsp_tag;
logic [63:0]    mem_row1_rsp_data;
logic           mem_col1_req_valid;
logic           mem_col1_req_ready;
logic [6:0]     mem_col1_req_tag;
logic [39:0]    mem_col1_req_addr;
logic           mem_col1_rsp_valid;
logic           mem_col1_rsp_ready;
logic [6:0]     mem_col1_rsp_tag;
logic [127:0]   mem_col1_rsp_data;

// lane 2 memory ports
logic           mem_row2_req_valid;
logic           mem_row2_req_ready;
logic [6:0]     mem_row2_req_tag;
logic [39:0]    mem_row2_req_addr;
logic           mem_row2_rsp_valid;
logic           mem_row2_rsp_ready;
logic [6:0]     mem_row2_rsp_tag;
logic [63:0]    mem_row2_rsp_data;
logic           mem_col2_req_valid;
logic           mem_col2_req_ready;
logic [6:0]     mem_col2_req_tag;
logic [39:0]    mem_col2_req_addr;
logic           mem_col2_rsp_valid;
logic           mem_col2_rsp_ready;
logic [6:0]     mem_col2_rsp_tag;
logic [127:0]   mem_col2_rsp_data;

// lane 3 memory ports
logic           mem_row3_req_valid;
logic           mem_row3_req_ready;
logic [6:0]     mem_row3_req_tag;
logic [39:0]    mem_row3_req_addr;
logic           mem_row3_rsp_valid;
logic           mem_row3_rsp_ready;
logic [6:0]     mem_row3_rsp_tag;
logic [63:0]    mem_row3_rsp_data;
logic           mem_col3_req_valid;
logic           mem_col3_req_ready;
logic [6:0]     mem_col3_req_tag;
logic [39:0]    mem_col3_req_addr;
logic           mem_col3_rsp_valid;
logic           mem_col3_rsp_ready;
logic [6:0]     mem_col3_rsp_tag;
logic [127:0]   mem_col3_rsp_data;

// feedthrough
logic [575:0]   ft_in;
logic [575:0]   ft_out;

// every input but clocks, resets and test at its idle value
task automatic hold_idle();
  s_query_tvalid = 1'b0;
  s_query_tdata = '0;
  m_path_tready = 1'b1;
  s_axil_awvalid = 1'b0;
  s_axil_awaddr = '0;
  s_axil_wvalid = 1'b0;
  s_axil_wdata = '0;
  s_axil_wstrb = '0;
  s_axil_bready = 1'b1;
  s_axil_arvalid = 1'b0;
  s_axil_araddr = '0;
  s_axil_rready = 1'b1;
  mem_row0_req_ready = 1'b1;
  mem_row0_rsp_valid = 1'b0;
  mem_row0_rsp_tag = '0;
  mem_row0_rsp_data = '0;
  mem_col0_req_ready = 1'b1;
  mem_col0_rsp_valid = 1'b0;
  mem_col0_rsp_tag = '0;
  mem_col0_rsp_data = '0;
  mem_row1_req_ready = 1'b1;
  mem_row1_rsp_valid = 1'b0;
  mem_row1_rsp_tag = '0;
  mem_row1_rsp_data = '0;
  mem_col1_req_ready = 1'b1;
  mem_col1_rsp_valid = 1'b0;
  mem_col1_rsp_tag = '0;
  mem_col1_rsp_data = '0;
  mem_row2_req_ready = 1'b1;
  mem_row2_rsp_valid = 1'b0;
  mem_row2_rsp_tag = '0;
  mem_row2_rsp_data = '0;
  mem_col2_req_ready = 1'b1;
  mem_col2_rsp_valid = 1'b0;
  mem_col2_rsp_tag = '0;
  mem_col2_rsp_data = '0;
  mem_row3_req_ready = 1'b1;
  mem_row3_rsp_valid = 1'b0;
  mem_row3_rsp_tag = '0;
  mem_row3_rsp_data = '0;
  mem_col3_req_ready = 1'b1;
  mem_col3_rsp_valid = 1'b0;
  mem_col3_rsp_tag = '0;
  mem_col3_rsp_data = '0;
  ft_in = '0;
endtask
