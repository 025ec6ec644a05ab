module rwe_path_buffer (
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  input  logic [63:0] write_data,
  output logic        full,

  output logic        record_valid,
  input  logic        record_ready,
  output logic [63:0] record_data
);

  logic        pending;
  logic [63:0] pending_data;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored;
  logic        fetching;
  logic [63:0] read_data;
  logic        head_free;
  logic        accept;
  logic        fetch;
  logic [7:0]  remaining;
  logic [7:0]  grown;
  logic [6:0]  fetch_address;

  // writes are registered first, because they are decided late in their cycle
  assign full = stored[7] | pending & (&stored[6:0]);

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else
      pending <= write;
  end

  always_ff @(posedge clk) begin
    pending_data <= write_data;
  end

  // the head word is read every cycle until the output register takes it, so no second register is needed
  assign head_free = ~record_valid | record_ready;
  assign accept = fetching & head_free;
  assign remaining = stored - 8'(accept);
  assign grown = stored + 8'(!accept);
  assign fetch = remaining != 8'd0;
  assign fetch_address = read_pointer + 7'(accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      fetching <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (pending)
        write_pointer <= write_pointer + 7'd1;
      read_pointer <= fetch_address;
      stored <= pending ? grown : remaining;
      fetching <= fetch;
      if (head_free)
        record_valid <= fetching;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      record_data <= read_data;
  end

  rwe_ram_state u_buffer (
    .clk           (clk),
    .read_enable   (fetch),
    .read_address  (fetch_address),
    .read_data     (read_data),
    .write_enable  (pending),
    .write_address (write_pointer),
    .write_data    (pending_data)
  );

endmodule
