// Host side of a trace unit: registers, ARM and STOP handshake, held record and ring read.
module trace_host (
  input  logic        clk,
  input  logic        rst_n,

  // registers
  input  logic        reg_wr,
  input  logic [3:0]  reg_offset,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_read_value,
  output logic        reg_read_hit,

  // handshake to the recorder
  output logic        handshake_request,
  output logic [1:0]  payload_command,
  output logic [10:0] payload_pre,
  output logic [71:0] payload_mask,
  output logic [71:0] payload_value,
  input  logic        acknowledge,
  output logic        clock_stop,

  // state code, heartbeat and held record of the recorder, asynchronous
  input  logic [2:0]  state_code,
  input  logic        heartbeat,
  input  logic        triggered,
  input  logic [10:0] write_address,
  input  logic [11:0] sample_count,
  input  logic [10:0] trigger_index,
  input  logic [1:0]  stop_cause,

  // ring read
  input  logic        read_en,
  input  logic [10:0] read_index,
  output logic        ring_re,
  output logic [10:0] ring_address,
  output logic        stopped
);

  localparam logic [1:0] COMMAND_NONE = 2'b00;
  localparam logic [1:0] COMMAND_ARM  = 2'b01;
  localparam logic [1:0] COMMAND_STOP = 2'b10;

  localparam logic [1:0] STATE_IDLE      = 2'd0;
  localparam logic [1:0] STATE_ARMED     = 2'd1;
  localparam logic [1:0] STATE_TRIGGERED = 2'd2;
  localparam logic [1:0] STATE_STOPPED   = 2'd3;

  localparam int QUIET_LIMIT = 64;   // host clocks without a heartbeat edge

  // SYNCHRONIZERS
  // The recorder changes one bit of the code and acknowledge on any clock,
  // so the four bits cross together as a Gray code.
  logic [2:0] code_seen;
  logic       acknowledge_seen, heartbeat_seen;

  vpu_sync #(.WIDTH(4), .CROSSING("Gray code")) u_code_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({state_code, acknowledge}),
    .q     ({code_seen, acknowledge_seen})
  );

  vpu_sync u_heartbeat_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (heartbeat),
    .q     (heartbeat_seen)
  );

  // STATE DECODE
  logic [1:0] level_seen;   // IDLE 00, ARMED 01, TRIGGERED 11, STOPPED 10
  logic       running_seen, triggered_seen, stopped_seen;

  assign level_seen     = code_seen[2] ? {code_seen[0], code_seen[1]} : code_seen[1:0];
  assign running_seen   = level_seen[0];
  assign triggered_seen = level_seen == 2'b11;
  assign stopped_seen   = level_seen == 2'b10;

  // CLOCK PRESENCE
  logic       heartbeat_last;
  logic [6:0] quiet_count;
  logic       clock_lost;
  logic       clock_timeout;

  assign clock_timeout = heartbeat_seen == heartbeat_last && quiet_count == 7'(QUIET_LIMIT - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      heartbeat_last <= 1'b0;
      quiet_count    <= '0;
      clock_lost     <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat_seen;
      if (heartbeat_seen != heartbeat_last) begin
        quiet_count <= '0;
        clock_lost  <= 1'b0;
      end else if (quiet_count != 7'(QUIET_LIMIT)) begin
        quiet_count <= quiet_count + 1'b1;
      end
      if (clock_timeout) clock_lost <= 1'b1;
    end

  // SETTINGS
  logic [10:0] pre;
  logic [71:0] mask, value;
  logic        control_write;
  logic [1:0]  written_command;

  assign control_write   = reg_wr && reg_offset == 4'h0;
  assign written_command = reg_wdata[1:0] == COMMAND_ARM || reg_wdata[1:0] == COMMAND_STOP ? reg_wdata[1:0]
                                                                                          : COMMAND_NONE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pre   <= 11'h400;
      mask  <= '0;
      value <= '0;
    end else if (reg_wr) begin
      case (reg_offset)
        4'h2: pre            <= reg_wdata[10:0];
        4'h4: mask[31:0]     <= reg_wdata;
        4'h5: mask[63:32]    <= reg_wdata;
        4'h6: mask[71:64]    <= reg_wdata[7:0];
        4'h8: value[31:0]    <= reg_wdata;
        4'h9: value[63:32]   <= reg_wdata;
        4'hA: value[71:64]   <= reg_wdata[7:0];
        default: ;
      endcase
    end

  // HANDSHAKE
  // A command waits while an earlier one is in flight, and a later write
  // replaces it. A command written while the probed clock is stopped is
  // dropped. If the clock stops in mid-handshake the request is withdrawn
  // and its command cleared, so a request that the recorder's synchronizer
  // half took before the stop executes nothing when the clock returns.
  logic [1:0] pending;
  logic       in_flight;
  logic       arm_shown;        // an ARM from its write until its acknowledge
  logic       arm_done;         // acknowledge of an ARM seen on this clock
  logic       clock_record;     // record taken at the clock-stop timeout, kept until an ARM takes effect

  assign arm_shown = pending == COMMAND_ARM || (in_flight && payload_command == COMMAND_ARM);
  assign arm_done  = in_flight && acknowledge_seen && payload_command == COMMAND_ARM;

  logic start, withdraw;

  assign start    = !in_flight && pending != COMMAND_NONE && !acknowledge_seen && !clock_lost;
  assign withdraw = in_flight && !acknowledge_seen && clock_lost;

  trace_request request (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (start),
    .clear           (withdraw),
    .command         (pending),
    .pre             (pre),
    .mask            (mask),
    .value           (value),
    .payload_command (payload_command),
    .payload_pre     (payload_pre),
    .payload_mask    (payload_mask),
    .payload_value   (payload_value)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending           <= COMMAND_NONE;
      in_flight         <= 1'b0;
      handshake_request <= 1'b0;
    end else begin
      if (start) begin
        handshake_request <= 1'b1;
        in_flight         <= 1'b1;
        pending           <= COMMAND_NONE;
      end else if (in_flight && (acknowledge_seen || clock_lost)) begin
        handshake_request <= 1'b0;
        in_flight         <= 1'b0;
      end

      if (clock_lost)
        pending <= COMMAND_NONE;
      else if (control_write && written_command != COMMAND_NONE)
        pending <= written_command;
    end

  // HELD RECORD
  // S, n, the trigger index and the cause are taken while the recorder shows
  // stopped, or once at the clock-stop timeout while it runs. They do not
  // change at either time.
  logic [10:0] held_start;
  logic [11:0] held_count;
  logic [10:0] held_index;
  logic [1:0]  held_cause;
  logic        held_triggered;
  logic        take_stopped, take_clock;

  assign take_stopped = stopped_seen && !clock_record && !arm_shown;
  assign take_clock   = clock_timeout && running_seen && !stopped_seen && !clock_record;

  trace_record record (
    .clk            (clk),
    .rst_n          (rst_n),
    .take_stopped   (take_stopped),
    .take_clock     (take_clock),
    .write_address  (write_address),
    .sample_count   (sample_count),
    .trigger_index  (trigger_index),
    .stop_cause     (stop_cause),
    .triggered      (triggered),
    .held_start     (held_start),
    .held_count     (held_count),
    .held_index     (held_index),
    .held_cause     (held_cause),
    .held_triggered (held_triggered)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                        clock_record <= 1'b0;
    else if (take_clock)               clock_record <= 1'b1;
    else if (arm_done && !stopped_seen) clock_record <= 1'b0;

  assign clock_stop = clock_record;

  // STATUS
  // In STOPPED the triggered bit comes from the held record, which is taken
  // on the same clock as the state.
  logic [1:0] state;
  logic       triggered_bit;
  logic [1:0] state_next;

  always_comb begin
    if (arm_shown)                         state_next = STATE_ARMED;
    else if (clock_record || stopped_seen) state_next = STATE_STOPPED;
    else if (triggered_seen)               state_next = STATE_TRIGGERED;
    else if (running_seen)                 state_next = STATE_ARMED;
    else                                   state_next = STATE_IDLE;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state   <= STATE_IDLE;
      stopped <= 1'b0;
    end else begin
      state   <= state_next;
      stopped <= state_next == STATE_STOPPED;
    end

  assign triggered_bit = state == STATE_TRIGGERED || (stopped && held_triggered);

  // REGISTER READ
  logic [31:0] status_word /*verilator public_flat_rd*/;

  assign status_word = stopped ? {held_count, 1'b0, held_index, 2'b00, held_cause, 1'b0, triggered_bit, state}
                               : {29'b0, triggered_bit, state};

  always_comb begin
    reg_read_hit   = 1'b1;
    reg_read_value = '0;
    case (reg_offset)
      4'h0: reg_read_value = '0;
      4'h1: reg_read_value = status_word;
      4'h2: reg_read_value = {21'b0, pre};
      4'h4: reg_read_value = mask[31:0];
      4'h5: reg_read_value = mask[63:32];
      4'h6: reg_read_value = {24'b0, mask[71:64]};
      4'h8: reg_read_value = value[31:0];
      4'h9: reg_read_value = value[63:32];
      4'hA: reg_read_value = {24'b0, value[71:64]};
      default: reg_read_hit = 1'b0;
    endcase
  end

  // RING READ
  (* vpu_crossing = "trace ring" *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_re      <= 1'b0;
      ring_address <= '0;
    end else begin
      ring_re      <= read_en && stopped;
      ring_address <= held_start + read_index;
    end

endmodule
