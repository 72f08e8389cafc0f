// Trace unit: a 2048 x 72 ring of one domain's probe word, read by the host while stopped.
module trace_unit (
  // PROBED DOMAIN
  input  logic        clk,
  input  logic        por_n,
  input  logic        domain_rst_n,
  input  logic        test_en,
  input  logic [71:0] probe,

  // HOST SIDE
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        reg_wr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        reg_rd,            // no register has a read side effect
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  reg_offset,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_read_value,
  output logic        reg_read_hit,
  input  logic        read_en,
  input  logic [10:0] read_index,
  output logic [71:0] read_data,
  output logic        stopped
);

  // HANDSHAKE, LEVELS AND HELD RECORD
  logic        handshake_request, acknowledge, clock_stop;
  logic [1:0]  payload_command;
  logic [10:0] payload_pre;
  logic [71:0] payload_mask, payload_value;
  logic [2:0]  state_code;
  logic        heartbeat, triggered;
  logic [10:0] write_address, trigger_index;
  logic [11:0] sample_count;
  logic [1:0]  stop_cause;

  // RING PORTS
  logic        ring_clk, ring_we, ring_re;
  logic [10:0] ring_write_address, ring_read_address;
  logic [71:0] ring_data;

  trace_recorder recorder (
    .clk               (clk),
    .por_n             (por_n),
    .domain_rst_n      (domain_rst_n),
    .test_en           (test_en),
    .probe             (probe),
    .handshake_request (handshake_request),
    .payload_command   (payload_command),
    .payload_pre       (payload_pre),
    .payload_mask      (payload_mask),
    .payload_value     (payload_value),
    .acknowledge       (acknowledge),
    .clock_stop        (clock_stop),
    .state_code        (state_code),
    .heartbeat         (heartbeat),
    .triggered         (triggered),
    .write_address     (write_address),
    .sample_count      (sample_count),
    .trigger_index     (trigger_index),
    .stop_cause        (stop_cause),
    .ring_clk          (ring_clk),
    .ring_we           (ring_we),
    .ring_address      (ring_write_address),
    .ring_data         (ring_data)
  );

  trace_host host (
    .clk               (host_clk),
    .rst_n             (host_rst_n),
    .reg_wr            (reg_wr),
    .reg_offset        (reg_offset),
    .reg_wdata         (reg_wdata),
    .reg_read_value    (reg_read_value),
    .reg_read_hit      (reg_read_hit),
    .handshake_request (handshake_request),
    .payload_command   (payload_command),
    .payload_pre       (payload_pre),
    .payload_mask      (payload_mask),
    .payload_value     (payload_value),
    .acknowledge       (acknowledge),
    .clock_stop        (clock_stop),
    .state_code        (state_code),
    .heartbeat         (heartbeat),
    .triggered         (triggered),
    .write_address     (write_address),
    .sample_count      (sample_count),
    .trigger_index     (trigger_index),
    .stop_cause        (stop_cause),
    .read_en           (read_en),
    .read_index        (read_index),
    .ring_re           (ring_re),
    .ring_address      (ring_read_address),
    .stopped           (stopped)
  );

  // RING
  // Eight blocks of 2K x 9, written behind the recorder's gate and read in
  // the host clock
  for (genvar lane = 0; lane < 8; lane++) begin : g_ring
    vpu_ram_dp #(.WIDTH(9), .DEPTH(2048)) ram (
      .wclk  (ring_clk),
      .we    (ring_we),
      .waddr (ring_write_address),
      .wdata (ring_data[lane*9 +: 9]),
      .rclk  (host_clk),
      .re    (ring_re),
      .raddr (ring_read_address),
      .rdata (read_data[lane*9 +: 9])
    );
  end

endmodule
