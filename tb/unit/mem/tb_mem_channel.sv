// Self-checking testbench of one memory channel with four bridged clients.
`timescale 1ns/1ps

module tb_mem_channel;

  parameter int NPORTS         = 4;
  parameter int INIT_CYCLES    = 200;
  parameter int REFRESH_CYCLES = 1000;
  parameter int OPS            = 150;
  parameter int READ_DELAY     = 4;       // 5 in the FPGA shell
  parameter int TRAFFIC_NS     = 60000;   // random traffic around the memory reset

  // A refresh waits for at most one burst of 256 words and its overhead
  localparam int REFRESH_LIMIT = REFRESH_CYCLES + 256 + 24;

  // CLOCKS
  // Port 0 runs at the output clock, ports 1 and 3 at the core clock and
  // port 2 at the host clock.
  logic mem_clk = 1'b0;
  logic [NPORTS-1:0] client_clk = '0;

  always #3.704ns mem_clk = ~mem_clk;
  always #6.734ns client_clk[0] = ~client_clk[0];
  always #9.259ns client_clk[1] = ~client_clk[1];
  always #8.333ns client_clk[2] = ~client_clk[2];
  always #9.260ns client_clk[3] = ~client_clk[3];

  // RESETS
  logic              arst_n = 1'b1;
  logic              mem_hold = 1'b0;
  logic              mem_por_n, mem_rst_n;
  logic [NPORTS-1:0] client_por_n, client_rst_n, reset_request;

  vpu_reset_sync mem_por   (.clk(mem_clk), .arst_n(arst_n),              .rst_n(mem_por_n));
  vpu_reset_sync mem_reset (.clk(mem_clk), .arst_n(arst_n && !mem_hold), .rst_n(mem_rst_n));

  // CHANNEL
  logic [NPORTS-1:0]    cmd_valid, cmd_write, cmd_pop, wr_pop, rd_push, port_open, burst_busy, wr_done;
  logic [NPORTS*24-1:0] cmd_addr;
  logic [NPORTS*9-1:0]  cmd_len;
  logic [NPORTS*11-1:0] wr_count, rd_space;
  logic [NPORTS*32-1:0] wr_data;
  logic [31:0]          rd_data;

  logic        cs_n, ras_n, cas_n, we_n, cke, dq_oe;
  logic [1:0]  ba;
  logic [12:0] addr;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;
  logic        init_done, ev_refresh;

  mem_channel #(
    .NPORTS        (NPORTS),
    .INIT_CYCLES   (INIT_CYCLES),
    .REFRESH_CYCLES(REFRESH_CYCLES),
    .READ_DELAY    (READ_DELAY)
  ) dut (
    .clk          (mem_clk),
    .rst_n        (mem_rst_n),
    .pins_rst_n   (mem_rst_n),
    .p_cmd_valid  (cmd_valid),
    .p_cmd_write  (cmd_write),
    .p_cmd_addr   (cmd_addr),
    .p_cmd_len    (cmd_len),
    .p_cmd_pop    (cmd_pop),
    .p_wr_count   (wr_count),
    .p_wr_pop     (wr_pop),
    .p_wr_data    (wr_data),
    .p_rd_space   (rd_space),
    .p_rd_push    (rd_push),
    .p_rd_data    (rd_data),
    .p_port_open  (port_open),
    .p_burst_busy (burst_busy),
    .p_wr_done    (wr_done),
    .cs_n, .ras_n, .cas_n, .we_n, .cke, .ba, .addr, .dqm, .dq_out, .dq_oe, .dq_in,
    .init_done, .ev_refresh,
    .probe_cmd    (),
    .probe_ba     (),
    .probe_addr   ()
  );

  int          sdram_errors, refreshes, max_refresh_gap, inits;
  longint      ready_cycles;
  logic        burst_done, burst_write;
  logic [23:0] burst_addr;
  int          burst_len, burst_masked;

  sdram_model #(
    .INIT_CYCLES  (INIT_CYCLES),
    .REFRESH_LIMIT(REFRESH_LIMIT),
    .READ_DELAY   (READ_DELAY)
  ) sdram (
    .clk          (mem_clk),
    .rst_n        (mem_rst_n),
    .cs_n, .ras_n, .cas_n, .we_n, .cke, .ba, .addr, .dqm, .dq_out, .dq_oe, .dq_in,
    .errors       (sdram_errors),
    .refreshes, .max_refresh_gap, .ready_cycles, .inits,
    .burst_done, .burst_addr, .burst_write, .burst_len, .burst_masked
  );

  // CLIENTS
  logic start = 1'b0;
  logic keep_going = 1'b1;

  int passed_of [NPORTS], failed_of [NPORTS], errors_of [NPORTS], checked_of [NPORTS];
  int bursts_of [NPORTS], far_resets_of [NPORTS], boundary_of [NPORTS];
  bit script_done_of [NPORTS], done_of [NPORTS];

  for (genvar port = 0; port < NPORTS; port++) begin : g_port
    logic        c_cmd_valid, c_cmd_ready, c_cmd_write, c_wr_valid, c_wr_ready;
    logic        c_rd_valid, c_rd_ready, c_port_open, c_far_reset, c_wr_ack;
    logic [23:0] c_cmd_addr;
    logic [8:0]  c_cmd_len;
    logic [31:0] c_wr_data, c_rd_data;

    vpu_reset_sync client_por (
      .clk   (client_clk[port]),
      .arst_n(arst_n),
      .rst_n (client_por_n[port])
    );

    vpu_reset_sync client_reset (
      .clk   (client_clk[port]),
      .arst_n(arst_n && !reset_request[port]),
      .rst_n (client_rst_n[port])
    );

    mem_port_bridge bridge (
      .clk          (client_clk[port]),
      .por_n        (client_por_n[port]),
      .rst_n        (client_rst_n[port]),
      .cmd_valid    (c_cmd_valid),
      .cmd_ready    (c_cmd_ready),
      .cmd_write    (c_cmd_write),
      .cmd_addr     (c_cmd_addr),
      .cmd_len      (c_cmd_len),
      .wr_valid     (c_wr_valid),
      .wr_ready     (c_wr_ready),
      .wr_data      (c_wr_data),
      .rd_valid     (c_rd_valid),
      .rd_ready     (c_rd_ready),
      .rd_data      (c_rd_data),
      .port_open    (c_port_open),
      .far_reset    (c_far_reset),
      .wr_ack       (c_wr_ack),
      .m_clk        (mem_clk),
      .m_por_n      (mem_por_n),
      .m_rst_n      (mem_rst_n),
      .m_cmd_valid  (cmd_valid[port]),
      .m_cmd_write  (cmd_write[port]),
      .m_cmd_addr   (cmd_addr[port*24 +: 24]),
      .m_cmd_len    (cmd_len[port*9 +: 9]),
      .m_cmd_pop    (cmd_pop[port]),
      .m_wr_count   (wr_count[port*11 +: 11]),
      .m_wr_pop     (wr_pop[port]),
      .m_wr_data    (wr_data[port*32 +: 32]),
      .m_rd_space   (rd_space[port*11 +: 11]),
      .m_rd_push    (rd_push[port]),
      .m_rd_data    (rd_data),
      .m_port_open  (port_open[port]),
      .m_burst_busy (burst_busy[port]),
      .m_wr_done    (wr_done[port])
    );

    mem_client #(
      .PORT    (port),
      .OPS     (OPS),
      .SCRIPT  (port == 1),
      .CMD_RATE(port == 2 ? 30 : 80),
      .WR_RATE (port == 3 ? 40 : 90),
      .RD_RATE (port == 0 ? 95 : 60)
    ) client (
      .clk          (client_clk[port]),
      .rst_n        (client_rst_n[port]),
      .reset_request(reset_request[port]),
      .start        (start),
      .keep_going   (keep_going),
      .burst_busy   (burst_busy[port]),
      .cmd_valid    (c_cmd_valid),
      .cmd_ready    (c_cmd_ready),
      .cmd_write    (c_cmd_write),
      .cmd_addr     (c_cmd_addr),
      .cmd_len      (c_cmd_len),
      .wr_valid     (c_wr_valid),
      .wr_ready     (c_wr_ready),
      .wr_data      (c_wr_data),
      .rd_valid     (c_rd_valid),
      .rd_ready     (c_rd_ready),
      .rd_data      (c_rd_data),
      .port_open    (c_port_open),
      .far_reset    (c_far_reset),
      .wr_ack       (c_wr_ack),
      .passed       (passed_of[port]),
      .failed       (failed_of[port]),
      .errors       (errors_of[port]),
      .words_checked(checked_of[port]),
      .bursts       (bursts_of[port]),
      .far_resets   (far_resets_of[port]),
      .boundary     (boundary_of[port]),
      .script_done  (script_done_of[port]),
      .done         (done_of[port])
    );
  end

  // BUS MONITORS
  int busy_errors = 0;
  int grants = 0;
  int masked_bursts = 0;
  int last_write_len [int];
  int last_write_masked [int];
  int last_read_len [int];

  always @(posedge mem_clk) begin
    for (int port = 0; port < NPORTS; port++)
      if ((wr_pop[port] || rd_push[port] || wr_done[port]) && !burst_busy[port]) begin
        busy_errors++;
        if (busy_errors <= 5) $display("%t ERROR port %0d moves data without burst_busy", $realtime, port);
      end
    grants += $countones(cmd_pop);
    if (burst_done) begin
      if (burst_write) begin
        last_write_len[int'(burst_addr)] = burst_len;
        last_write_masked[int'(burst_addr)] = burst_masked;
        if (burst_masked != 0) masked_bursts++;
      end else begin
        last_read_len[int'(burst_addr)] = burst_len;
      end
    end
  end

  // SEQUENCE
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic bit all_done();
    for (int port = 0; port < NPORTS; port++)
      if (!done_of[port]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int script_block, read_block, far_ok;
    int far_before [NPORTS];
    reset_request = '0;

    #1ns arst_n = 1'b0;
    #100ns arst_n = 1'b1;
    wait (init_done);
    repeat (4) @(posedge mem_clk);
    check("init sequence", sdram.inits == 1 && sdram_errors == 0);
    start = 1'b1;

    // Reset cases on port 1 while the other ports run
    wait (script_done_of[1]);

    // Memory reset in mid-traffic
    #(TRAFFIC_NS * 1ns);
    $display("%t memory reset", $realtime);
    for (int port = 0; port < NPORTS; port++) far_before[port] = far_resets_of[port];
    mem_hold = 1'b1;
    #500ns mem_hold = 1'b0;
    wait (!init_done);
    wait (init_done);
    $display("%t memory ready", $realtime);
    #(TRAFFIC_NS * 1ns);
    keep_going = 1'b0;

    fork
      wait (all_done());
      #5ms;
    join_any
    check("all clients finished", all_done());

    for (int port = 0; port < NPORTS; port++) begin
      passed += passed_of[port];
      failed += failed_of[port];
      $display("port %0d: %0d bursts, %0d words checked, %0d errors, %0d far resets", port, bursts_of[port],
               checked_of[port], errors_of[port], far_resets_of[port]);
    end

    // Masked finish of the interrupted write, and the read that finished
    // on the bus after its port closed
    script_block = ((1 * 16 + 12) * 16 + 0) * 256;
    read_block   = ((1 * 16 + 12) * 16 + 5) * 256;
    $display("write burst at %h: %0d words, %0d masked; read burst at %h: %0d words",
             script_block, last_write_len[script_block], last_write_masked[script_block],
             read_block, last_read_len[read_block]);
    check("write reset: burst finished on the bus with DQM high",
          last_write_len[script_block] == 256 &&
          last_write_masked[script_block] == 256 - boundary_of[1]);
    check("read reset: burst finished on the bus", last_read_len[read_block] == 256);

    far_ok = 1;
    for (int port = 0; port < NPORTS; port++)
      if (far_resets_of[port] != far_before[port] + 1) far_ok = 0;
    check("memory reset: one far reset on every port", far_ok == 1);
    check("memory reset: init sequence repeated", sdram.inits == 2);

    check("SDRAM timing and commands", sdram_errors == 0);
    $display("%0d refreshes in %0d clocks since init, longest gap %0d", refreshes, ready_cycles, max_refresh_gap);
    check("refresh interval", refreshes > 0 && max_refresh_gap <= REFRESH_LIMIT &&
          longint'(refreshes) >= ready_cycles / REFRESH_CYCLES - 1);
    check("data moves only while burst_busy", busy_errors == 0);
    $display("%0d grants, %0d bursts with masked words", grants, masked_bursts);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
