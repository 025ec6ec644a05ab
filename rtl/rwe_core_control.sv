module rwe_core_control (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // control registers
  input  logic            enable,
  input  logic            invalidate_request,
  output logic            invalidate_ack,
  input  logic [63:0]     seed_register,
  input  logic [7:0]      retry_register,
  input  logic [1:0]      clear_toggle,
  output logic [1:0]      clear_seen,

  // lanes, distributor and packer
  input  logic [3:0]      lane_idle,
  input  logic [3:0]      lane_sweeping,
  input  logic [3:0]      record_valid,
  input  logic            distributor_empty,
  input  logic            packer_empty,
  input  logic [3:0][1:0] event_unexpected_tag,
  input  logic [3:0]      event_parity_error,

  output logic            drain,
  output logic            sweep_start,
  output logic [63:0]     seed,
  output logic [7:0]      retry_limit,
  output logic            accept_enable,
  output logic            dispatch_enable,

  output logic            status_idle,
  output logic            status_sweeping,
  output logic            status_unexpected,
  output logic            status_parity
);

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    RUNNING,
    DONE
  } sweep_state_t;

  sweep_state_t sweep_state;
  sweep_state_t sweep_state_next;
  logic [9:0]   drain_cycles;
  logic [1:0]   quiet_cycles;
  logic         no_walker;
  logic         quiet;
  logic         hold;
  logic [1:0]   clear_pulse;
  logic         copy_clock;

  assign no_walker = &lane_idle;

  // drain window after a core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 1'b1;
      drain_cycles <= '0;
    end else if (drain) begin
      drain_cycles <= drain_cycles + 10'd1;
      if (&drain_cycles)
        drain <= 1'b0;
    end
  end

  // cache sweep, after a core reset and for an invalidate
  // the request and the ack are a four-phase level handshake with the control domain
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= RUNNING;
      sweep_start <= 1'b1;
    end else begin
      sweep_state <= sweep_state_next;
      sweep_start <= sweep_state == WAITING && invalidate_request && no_walker;
    end
  end

  // lanes raise sweeping one cycle after sweep_start, and that cycle is skipped
  always_comb begin
    sweep_state_next = sweep_state;
    case (sweep_state)
      IDLE: begin
        if (invalidate_request)
          sweep_state_next = WAITING;
      end
      WAITING: begin
        if (!invalidate_request)
          sweep_state_next = IDLE;
        else if (no_walker)
          sweep_state_next = RUNNING;
      end
      RUNNING: begin
        if (!sweep_start && lane_sweeping == 4'b0000 && invalidate_request)
          sweep_state_next = DONE;
        else if (!sweep_start && lane_sweeping == 4'b0000)
          sweep_state_next = IDLE;
      end
      DONE: begin
        if (!invalidate_request)
          sweep_state_next = IDLE;
      end
    endcase
  end

  assign invalidate_ack = sweep_state == DONE;
  assign status_sweeping = sweep_state == WAITING || sweep_state == RUNNING;

  // admission
  assign hold = invalidate_request | (sweep_state != IDLE);
  assign accept_enable = enable & ~drain & ~hold;
  assign dispatch_enable = ~hold;

  // core copies
  rwe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (no_walker),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    seed <= seed_register;
    retry_limit <= retry_register;
  end

  // sticky bits, cleared by a toggle from the control domain
  assign clear_pulse = clear_toggle ^ clear_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= '0;
      status_unexpected <= 1'b0;
      status_parity <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
      if (|event_unexpected_tag)
        status_unexpected <= 1'b1;
      else if (clear_pulse[0])
        status_unexpected <= 1'b0;
      if (|event_parity_error)
        status_parity <= 1'b1;
      else if (clear_pulse[1])
        status_parity <= 1'b0;
    end
  end

  // idle status
  // a record reaches the head of its path buffer up to two cycles after its walker ends,
  // and idle is therefore reported after three quiet cycles in a row
  assign quiet = no_walker & (record_valid == 4'b0000) & distributor_empty & packer_empty;

  always_ff @(posedge clk) begin
    if (rst || !quiet)
      quiet_cycles <= '0;
    else if (quiet_cycles != 2'd3)
      quiet_cycles <= quiet_cycles + 2'd1;
  end

  assign status_idle = quiet_cycles == 2'd3;

endmodule
