// Probed-domain side of a trace unit: state, trigger and ring write port.
module trace_recorder (
  input  logic        clk,
  input  logic        por_n,
  input  logic        domain_rst_n,
  input  logic        test_en,
  input  logic [71:0] probe,

  // host handshake, asynchronous
  input  logic        handshake_request,
  input  logic [1:0]  payload_command,     // bit 0 ARM, bit 1 STOP
  input  logic [10:0] payload_pre,
  input  logic [71:0] payload_mask,
  input  logic [71:0] payload_value,
  output logic        acknowledge,
  input  logic        clock_stop,          // host declared the clock stopped, asynchronous

  // state code, heartbeat and held record, read by the host
  output logic [2:0]  state_code,
  output logic        heartbeat,
  output logic        triggered,
  output logic [10:0] write_address,       // S, the address after the last sample
  output logic [11:0] sample_count,        // n, up to 2048
  output logic [10:0] trigger_index,
  output logic [1:0]  stop_cause,

  // ring write port
  output logic        ring_clk,
  output logic        ring_we,
  output logic [10:0] ring_address,
  output logic [71:0] ring_data
);

  localparam logic [1:0] CAUSE_COMPLETE = 2'd0;
  localparam logic [1:0] CAUSE_STOP     = 2'd1;
  localparam logic [1:0] CAUSE_RESET    = 2'd2;
  localparam logic [1:0] CAUSE_CLOCK    = 2'd3;

  localparam logic [1:0] LEVEL_IDLE      = 2'b00;
  localparam logic [1:0] LEVEL_ARMED     = 2'b01;
  localparam logic [1:0] LEVEL_TRIGGERED = 2'b11;
  localparam logic [1:0] LEVEL_STOPPED   = 2'b10;

  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 72 / GROUPS;

  // RESETS
  // The domain reset clears a flag asynchronously, and the flag reaches the
  // state logic through the synchronizer. The reset net itself then stays an
  // asynchronous reset only.
  logic por_rst_n, domain_flag, domain_up;

  vpu_reset_sync u_por_sync (
    .clk    (clk),
    .arst_n (por_n),
    .rst_n  (por_rst_n)
  );

  // Kept, because the flag equals the first flop of the domain's reset
  // synchronizer, and a merge would leave one flop under two crossing roles.
  (* keep *)
  always_ff @(posedge clk or negedge domain_rst_n)
    if (!domain_rst_n) domain_flag <= 1'b0;
    else               domain_flag <= 1'b1;

  vpu_sync u_domain_sync (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (domain_flag),
    .q     (domain_up)
  );

  // HEARTBEAT AND CLOCK STOP
  // The host side raises clock_stop when it declares this clock stopped. A
  // stop too short for a loss hold brings no domain reset, so the rising
  // edge stops the unit as its clock returns, before it writes over the
  // record that the host took.
  logic [4:0] beat_count;
  logic       clock_stop_seen, clock_stop_last, clock_returned;

  always_ff @(posedge clk or negedge por_rst_n)
    if (!por_rst_n) beat_count <= '0;
    else            beat_count <= beat_count + 1'b1;

  assign heartbeat = beat_count[4];

  vpu_sync u_clock_stop_sync (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (clock_stop),
    .q     (clock_stop_seen)
  );

  always_ff @(posedge clk or negedge por_rst_n)
    if (!por_rst_n) clock_stop_last <= 1'b0;
    else            clock_stop_last <= clock_stop_seen;

  assign clock_returned = clock_stop_seen && !clock_stop_last;

  // HANDSHAKE
  typedef enum logic [1:0] {HS_IDLE, HS_EXECUTED, HS_ACKED} handshake_t;

  handshake_t handshake;
  logic       request_seen;
  logic       execute, arm, stop_request;

  vpu_sync u_request_sync (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (handshake_request),
    .q     (request_seen)
  );

  // The payload has been held since the request rose, two clocks before it
  // is seen here.
  assign execute      = handshake == HS_IDLE && request_seen;
  assign arm          = execute && payload_command == 2'b01 && domain_up;
  assign stop_request = execute && payload_command == 2'b10;

  // The acknowledge crosses in one Gray code with the state code, so it
  // changes only on a clock where the code does not. It then follows the
  // code change that the executed command makes, and the host never decodes
  // the old state after seeing it.
  logic code_change;

  always_ff @(posedge clk or negedge por_rst_n)
    if (!por_rst_n) begin
      handshake   <= HS_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (handshake)
        HS_IDLE:
          if (request_seen) handshake <= HS_EXECUTED;
        HS_EXECUTED:
          if (!code_change) begin
            acknowledge <= 1'b1;
            handshake   <= HS_ACKED;
          end
        HS_ACKED:
          if (!request_seen && !code_change) begin
            acknowledge <= 1'b0;
            handshake   <= HS_IDLE;
          end
        default:
          handshake <= HS_IDLE;
      endcase
    end

  // CLOCK GATE
  (* keep *) logic write_gate_en;  // enable flop, ungated
  logic gated_clk, gated_en;
  logic [1:0] fill;          // gated edges since the gate opened, pipeline full at 2'b11
  logic write;               // a sample is written on this edge

  vpu_clk_gate u_gate (
    .clk     (clk),
    .en      (write_gate_en),
    .test_en (test_en),
    .gclk    (gated_clk),
    .gen     (gated_en)
  );

  assign write = write_gate_en && fill[1];

  // PROBE PIPELINE
  // The probe is registered twice. The second stage holds the word being
  // written while the registered group compares beside it decide whether it
  // is the trigger sample, so the trigger is known on the clock that writes
  // it and PRE = 2047 can stop at once.
  logic [71:0]       probe_first, probe_second;
  logic [GROUPS-1:0] group_match;
  logic [71:0]       armed_mask, armed_value;

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      probe_first  <= probe;
      probe_second <= probe_first;
      for (int g = 0; g < GROUPS; g++)
        group_match[g] <= ((probe_first[g*GROUP_BITS +: GROUP_BITS] ^ armed_value[g*GROUP_BITS +: GROUP_BITS])
                           & armed_mask[g*GROUP_BITS +: GROUP_BITS]) == '0;
    end

  // The power-on reset arrives while the gate is off, so it is asynchronous
  always_ff @(posedge gated_clk or negedge por_rst_n)
    if (!por_rst_n)                write_address <= '0;
    else if (gated_en && fill[1])  write_address <= write_address + 1'b1;

  assign ring_clk     = gated_clk;
  assign ring_we      = gated_en && fill[1];
  assign ring_address = write_address;
  assign ring_data    = probe_second;

  // STATE
  logic        running, stopped;
  logic [10:0] pre_less_one;
  logic        pre_reached;  // at least PRE samples written since ARM
  logic [11:0] stop_index;   // trigger index at which the record is complete, PRE + 1
  logic        at_stop;      // trigger_index == stop_index
  logic        pre_full;     // PRE = 2047, the trigger sample is the last
  logic        trigger_now, last_sample, stop_now;

  assign trigger_now = running && !triggered && write && &group_match && pre_reached;
  assign last_sample = write && ((trigger_now && pre_full)
                                 || (running && triggered && at_stop));
  assign stop_now    = running && (last_sample || stop_request || !domain_up || clock_returned);

  // STATE CODE
  // Bits 1:0 hold the level in Gray order, swapped while bit 2 is set. A move
  // between ARMED and STOPPED would change both, so it flips bit 2 instead,
  // and every move changes exactly one bit. The code follows the state flags
  // one clock later, which keeps the trigger compare off the acknowledge.
  function automatic logic [2:0] code_step(input logic [2:0] code, input logic [1:0] level);
    logic [1:0] shown;
    shown = code[2] ? {code[0], code[1]} : code[1:0];
    if ((shown ^ level) == 2'b11) return {!code[2], code[1:0]};
    return {code[2], code[2] ? {level[0], level[1]} : level};
  endfunction

  logic [1:0] level;
  logic [2:0] code_next;

  assign level       = running ? (triggered ? LEVEL_TRIGGERED : LEVEL_ARMED) : stopped ? LEVEL_STOPPED : LEVEL_IDLE;
  assign code_next   = code_step(state_code, level);
  assign code_change = code_next != state_code;

  always_ff @(posedge clk or negedge por_rst_n)
    if (!por_rst_n) begin
      running       <= 1'b0;
      triggered     <= 1'b0;
      stopped       <= 1'b0;
      state_code    <= '0;
      stop_cause    <= CAUSE_COMPLETE;
      write_gate_en <= 1'b0;
      fill          <= '0;
      sample_count  <= '0;
      trigger_index <= '0;
      pre_less_one  <= '0;
      pre_reached   <= 1'b0;
      stop_index    <= '0;
      at_stop       <= 1'b1;
      pre_full      <= 1'b0;
      armed_mask    <= '0;
      armed_value   <= '0;
    end else begin
      state_code <= code_next;
      fill       <= write_gate_en && !arm ? {fill[0], 1'b1} : 2'b00;

      if (write && !sample_count[11])
        sample_count <= sample_count + 1'b1;
      if (write && sample_count[10:0] == pre_less_one)
        pre_reached <= 1'b1;

      // The stop compare is kept as a flag beside the index, so the stop
      // decision does not wait for a twelve-bit compare.
      if (trigger_now) begin
        triggered     <= 1'b1;
        trigger_index <= 11'd2047;
        at_stop       <= stop_index == 12'd2047;
      end else if (running && triggered && write) begin
        trigger_index <= trigger_index - 1'b1;
        at_stop       <= {1'b0, trigger_index - 1'b1} == stop_index;
      end

      if (stop_now) begin
        running       <= 1'b0;
        stopped       <= 1'b1;
        write_gate_en <= 1'b0;
        stop_cause    <= last_sample ? CAUSE_COMPLETE : stop_request ? CAUSE_STOP :
                         !domain_up ? CAUSE_RESET : CAUSE_CLOCK;
      end

      // ARM restarts a running unit as well, and is dropped while the domain
      // is in reset
      if (arm) begin
        running       <= 1'b1;
        triggered     <= 1'b0;
        stopped       <= 1'b0;
        stop_cause    <= CAUSE_COMPLETE;
        write_gate_en <= 1'b1;
        sample_count  <= '0;
        trigger_index <= '0;
        at_stop       <= 1'b0;
        pre_less_one  <= payload_pre - 1'b1;
        pre_reached   <= payload_pre == '0;
        stop_index    <= {1'b0, payload_pre} + 12'd1;
        pre_full      <= payload_pre == 11'd2047;
        armed_mask    <= payload_mask;
        armed_value   <= payload_value;
      end
    end

  // CHECKS
  // Compared only from the second clock after a power-on reset, because the
  // code starts at random values in simulation.
`ifdef VPU_SIM
  logic [3:0] crossing_last;
  logic       crossing_valid = 1'b0;

  always @(posedge clk or negedge por_rst_n)
    if (!por_rst_n) begin
      crossing_valid <= 1'b0;
    end else begin
      if (crossing_valid)
        assert ($countones({state_code, acknowledge} ^ crossing_last) <= 1)
          else $error("trace_recorder: code and acknowledge went from %b to %b", crossing_last,
                      {state_code, acknowledge});
      crossing_valid <= 1'b1;
      crossing_last  <= {state_code, acknowledge};
    end
`endif

endmodule
