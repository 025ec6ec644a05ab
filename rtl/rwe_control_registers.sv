module rwe_control_registers (
  input  logic             clk,
  input  logic             rst,

  // register access from the slave
  input  logic             write_valid,
  input  logic [11:0]      write_address,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  output logic             write_error,
  input  logic [11:0]      read_address,
  output logic [31:0]      read_data,
  output logic             read_error,

  // settings
  output logic             enable,
  output logic             cache_enable,
  output logic             invalidate_request,
  input  logic             invalidate_ack,
  output logic [63:0]      seed,
  output logic [8:0]       walker_limit,
  output logic [7:0]       retry_limit,
  output logic [1:0]       clear_toggle,
  input  logic [1:0]       clear_seen,

  // status and counters from the core domain
  input  logic             status_idle,
  input  logic             status_sweeping,
  input  logic             status_draining,
  input  logic             status_unexpected,
  input  logic             status_parity,
  input  logic [31:0]      queries,
  input  logic [31:0]      walks,
  input  logic [31:0]      unexpected_tags,
  input  logic [31:0]      parity_errors,
  input  logic [3:0][31:0] steps,
  input  logic [3:0][31:0] row_reads,
  input  logic [3:0][31:0] column_reads,
  input  logic [3:0][31:0] cache_hits,
  input  logic [3:0][31:0] rejections
);

  localparam logic [31:0] IDENTIFICATION = 32'h52574531;

  localparam logic [11:0] ADDRESS_ID              = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL         = 12'h004;
  localparam logic [11:0] ADDRESS_SEED_LO         = 12'h008;
  localparam logic [11:0] ADDRESS_SEED_HI         = 12'h00c;
  localparam logic [11:0] ADDRESS_WALKER_LIMIT    = 12'h010;
  localparam logic [11:0] ADDRESS_RETRY_LIMIT     = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS          = 12'h018;
  localparam logic [11:0] ADDRESS_QUERIES         = 12'h020;
  localparam logic [11:0] ADDRESS_WALKS           = 12'h024;
  localparam logic [11:0] ADDRESS_UNEXPECTED_TAGS = 12'h028;
  localparam logic [11:0] ADDRESS_PARITY_ERRORS   = 12'h02c;

  // global words 0x000 to 0x02c without 0x01c, lane words at 0x100 + 0x20 * lane, five each
  function automatic logic mapped(input logic [11:0] address);
    logic global_register;
    logic lane_register;
    global_register = address[11:6] == 6'd0 && address[5:2] != 4'd7 && address[5:2] <= 4'd11;
    lane_register = address[11:7] == 5'b00010 && address[4:2] <= 3'd4;
    return address[1:0] == 2'b00 && (global_register || lane_register);
  endfunction

  logic        write_control;
  logic        write_seed_low;
  logic        write_seed_high;
  logic        write_walker_limit;
  logic        write_retry_limit;
  logic        write_status;
  logic [31:0] walker_limit_current;
  logic [31:0] walker_limit_word;
  logic [8:0]  walker_limit_next;

  assign write_error = !mapped(write_address);
  assign read_error = !mapped(read_address);

  assign write_control = write_valid && write_address == ADDRESS_CONTROL;
  assign write_seed_low = write_valid && write_address == ADDRESS_SEED_LO;
  assign write_seed_high = write_valid && write_address == ADDRESS_SEED_HI;
  assign write_walker_limit = write_valid && write_address == ADDRESS_WALKER_LIMIT;
  assign write_retry_limit = write_valid && write_address == ADDRESS_RETRY_LIMIT;
  assign write_status = write_valid && write_address == ADDRESS_STATUS;

  // walker limit, merged by byte and then held to 256
  assign walker_limit_current = {23'd0, walker_limit};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (write_strobe[index])
        walker_limit_word[8*index +: 8] = write_data[8*index +: 8];
      else
        walker_limit_word[8*index +: 8] = walker_limit_current[8*index +: 8];
    end
  end

  assign walker_limit_next = walker_limit_word > 32'd256 ? 9'd256 : walker_limit_word[8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      cache_enable <= 1'b0;
      seed <= 64'd1;
      walker_limit <= 9'd256;
      retry_limit <= 8'd16;
      // loaded from the core's copies to avoid clearing a sticky bit
      clear_toggle <= clear_seen;
    end else begin
      if (write_control && write_strobe[0]) begin
        enable <= write_data[0];
        cache_enable <= write_data[1];
      end
      for (int index = 0; index < 4; index++) begin
        if (write_seed_low && write_strobe[index])
          seed[8*index +: 8] <= write_data[8*index +: 8];
        if (write_seed_high && write_strobe[index])
          seed[32 + 8*index +: 8] <= write_data[8*index +: 8];
      end
      if (write_walker_limit)
        walker_limit <= walker_limit_next;
      if (write_retry_limit && write_strobe[0])
        retry_limit <= write_data[7:0];
      if (write_status && write_strobe[1])
        clear_toggle <= clear_toggle ^ write_data[9:8];
    end
  end

  // invalidate request, held until the core acknowledges the sweep
  always_ff @(posedge clk) begin
    if (rst || invalidate_ack)
      invalidate_request <= 1'b0;
    else if (write_control && write_strobe[0] && write_data[2])
      invalidate_request <= 1'b1;
  end

  // read data
  always_comb begin
    read_data = '0;
    case (read_address)
      ADDRESS_ID:              read_data = IDENTIFICATION;
      ADDRESS_CONTROL:         read_data = {29'd0, invalidate_request, cache_enable, enable};
      ADDRESS_SEED_LO:         read_data = seed[31:0];
      ADDRESS_SEED_HI:         read_data = seed[63:32];
      ADDRESS_WALKER_LIMIT:    read_data = {23'd0, walker_limit};
      ADDRESS_RETRY_LIMIT:     read_data = {24'd0, retry_limit};
      ADDRESS_STATUS:          read_data = {22'd0, status_parity, status_unexpected, 5'd0, status_draining, status_sweeping, status_idle};
      ADDRESS_QUERIES:         read_data = queries;
      ADDRESS_WALKS:           read_data = walks;
      ADDRESS_UNEXPECTED_TAGS: read_data = unexpected_tags;
      ADDRESS_PARITY_ERRORS:   read_data = parity_errors;
      default: begin
        if (read_address[11:7] == 5'b00010 && read_address[1:0] == 2'b00) begin
          case (read_address[4:2])
            3'd0:    read_data = steps[read_address[6:5]];
            3'd1:    read_data = row_reads[read_address[6:5]];
            3'd2:    read_data = column_reads[read_address[6:5]];
            3'd3:    read_data = cache_hits[read_address[6:5]];
            3'd4:    read_data = rejections[read_address[6:5]];
            default: read_data = '0;
          endcase
        end
      end
    endcase
  end

endmodule
