`timescale 1ns/1ps

module tb_host_top;

  parameter int REG_TIMEOUT = 1024;

  // CLOCKS
  logic host_clk;
  logic cap_clk;
  logic mem_clk;
  logic core_clk;
  logic out_clk;
  logic out_clk_run;

  initial begin
    host_clk = 1'b0;
    forever #8.333ns host_clk = ~host_clk;
  end

  initial begin
    cap_clk = 1'b0;
    forever #6.734ns cap_clk = ~cap_clk;
  end

  initial begin
    mem_clk = 1'b0;
    forever #3.704ns mem_clk = ~mem_clk;
  end

  initial begin
    core_clk = 1'b0;
    forever #9.259ns core_clk = ~core_clk;
  end

  initial begin
    out_clk = 1'b0;
    #2.1ns;
    forever #6.734ns if (out_clk_run) out_clk = ~out_clk;
  end

  // RESETS
  logic       arst_n;
  logic       host_rst_n;
  logic [3:0] soft_reset;
  logic [3:0] domain_rst_n;
  logic [3:0] domain_clk;
  logic [3:0] domain_hold_n;

  assign domain_clk = {out_clk, core_clk, mem_clk, cap_clk};

  vpu_reset_sync u_host_reset (.clk(host_clk), .arst_n(arst_n), .rst_n(host_rst_n));

  for (genvar d = 0; d < 4; d++) begin : g_reset
    vpu_reset_sync u_reset (.clk(domain_clk[d]), .arst_n(arst_n && !soft_reset[d] && domain_hold_n[d]),
                            .rst_n(domain_rst_n[d]));
  end

  logic cap_count_rst_n;

  vpu_reset_sync u_cap_count_reset (.clk(cap_clk), .arst_n(arst_n && !soft_reset[0]), .rst_n(cap_count_rst_n));

  // DUT
  logic [7:0]      usb_d_in, usb_d_out;
  logic            usb_d_oe, usb_rd_n, usb_wr_n, usb_oe_n;
  logic            usb_rxf_n, usb_txe_n;
  logic [3:0]      reg_req, reg_ack;
  logic [4*46-1:0] reg_req_payload;
  logic [4*34-1:0] reg_ack_payload;

  logic        mem_cmd_valid [2], mem_cmd_ready [2], mem_cmd_write [2];
  logic [23:0] mem_cmd_addr [2];
  logic [8:0]  mem_cmd_len [2];
  logic        mem_wr_valid [2], mem_wr_ready [2];
  logic [31:0] mem_wr_data [2];
  logic        mem_rd_valid [2], mem_rd_ready [2];
  logic [31:0] mem_rd_data [2];
  logic        mem_port_open [2], mem_far_reset [2], mem_wr_ack [2];

  host_top #(.REG_TIMEOUT(REG_TIMEOUT)) dut (
    .clk             (host_clk),
    .rst_n           (host_rst_n),
    .usb_d_in        (usb_d_in),
    .usb_d_out       (usb_d_out),
    .usb_d_oe        (usb_d_oe),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .soft_reset      (soft_reset),
    .reg_req         (reg_req),
    .reg_req_payload (reg_req_payload),
    .reg_ack         (reg_ack),
    .reg_ack_payload (reg_ack_payload),
    .mema_cmd_valid  (mem_cmd_valid[0]),
    .mema_cmd_ready  (mem_cmd_ready[0]),
    .mema_cmd_write  (mem_cmd_write[0]),
    .mema_cmd_addr   (mem_cmd_addr[0]),
    .mema_cmd_len    (mem_cmd_len[0]),
    .mema_wr_valid   (mem_wr_valid[0]),
    .mema_wr_ready   (mem_wr_ready[0]),
    .mema_wr_data    (mem_wr_data[0]),
    .mema_rd_valid   (mem_rd_valid[0]),
    .mema_rd_ready   (mem_rd_ready[0]),
    .mema_rd_data    (mem_rd_data[0]),
    .mema_port_open  (mem_port_open[0]),
    .mema_far_reset  (mem_far_reset[0]),
    .mema_wr_ack     (mem_wr_ack[0]),
    .memb_cmd_valid  (mem_cmd_valid[1]),
    .memb_cmd_ready  (mem_cmd_ready[1]),
    .memb_cmd_write  (mem_cmd_write[1]),
    .memb_cmd_addr   (mem_cmd_addr[1]),
    .memb_cmd_len    (mem_cmd_len[1]),
    .memb_wr_valid   (mem_wr_valid[1]),
    .memb_wr_ready   (mem_wr_ready[1]),
    .memb_wr_data    (mem_wr_data[1]),
    .memb_rd_valid   (mem_rd_valid[1]),
    .memb_rd_ready   (mem_rd_ready[1]),
    .memb_rd_data    (mem_rd_data[1]),
    .memb_port_open  (mem_port_open[1]),
    .memb_far_reset  (mem_far_reset[1]),
    .memb_wr_ack     (mem_wr_ack[1]),
    .trace_reg_wr    (trace_reg_wr),
    .trace_reg_rd    (trace_reg_rd),
    .trace_reg_offset(trace_reg_offset),
    .trace_reg_wdata (trace_reg_wdata),
    .trace_reg_value (trace_reg_value),
    .trace_reg_hit   (trace_reg_hit),
    .trace_read_en   (trace_read_en),
    .trace_read_index(trace_read_index),
    .trace_read_data (trace_read_data),
    .trace_stopped   (trace_stopped)
  );

  // FAKE TRACE UNITS
  // Each keeps one register at offset 0x2 and answers a read with a word
  // made of its unit and index, valid only on the second clock after the
  // strobe.
  logic [3:0]      trace_reg_wr, trace_reg_rd, trace_reg_hit, trace_read_en, trace_stopped;
  logic [3:0]      trace_reg_offset;
  logic [31:0]     trace_reg_wdata;
  logic [4*32-1:0] trace_reg_value;
  logic [10:0]     trace_read_index;
  logic [4*72-1:0] trace_read_data;
  logic [31:0]     trace_setting [4];
  int              trace_strobes [4];
  int              trace_bad_strobes;

  function automatic logic [71:0] trace_word(input int unit, input int index);
    return {8'(unit) ^ 8'hC0, 32'(index) * 32'h0001_0003, 32'hA000_0000 + 32'(index)};
  endfunction

  for (genvar u = 0; u < 4; u++) begin : g_trace
    logic [10:0] index_d1, index_d2;
    logic        read_d1, read_d2;

    assign trace_reg_hit[u]            = trace_reg_offset inside {4'h0, 4'h1, 4'h2};
    assign trace_reg_value[u*32 +: 32] = trace_reg_offset == 4'h2 ? trace_setting[u] : 32'h0;

    always @(posedge host_clk) begin
      read_d1  <= trace_read_en[u];
      index_d1 <= trace_read_index;
      read_d2  <= read_d1;
      index_d2 <= index_d1;
      if (trace_reg_wr[u]) begin
        trace_strobes[u]++;
        if (trace_reg_offset == 4'h2) trace_setting[u] <= trace_reg_wdata;
      end
      if (trace_read_en[u] && !trace_stopped[u]) trace_bad_strobes++;
    end

    assign trace_read_data[u*72 +: 72] = read_d2 ? trace_word(u, int'(index_d2)) : 72'hX;
  end

  // REGISTER DOMAINS
  logic        reg_wr [4], reg_rd [4], reg_err [4];
  logic [11:0] reg_addr [4];
  logic [31:0] reg_wdata [4], reg_rdata [4];
  logic        ev_trs_errors;
  logic        ev_jobs;

  for (genvar d = 0; d < 4; d++) begin : g_slave
    vpu_reg_slave #(.DATA_STAGES(d == 1 ? 2 : 1)) u_slave (
      .clk         (domain_clk[d]),
      .rst_n       (domain_rst_n[d]),
      .req         (reg_req[d]),
      .req_payload (reg_req_payload[46 * d +: 46]),
      .ack         (reg_ack[d]),
      .ack_payload (reg_ack_payload[34 * d +: 34]),
      .reg_wr      (reg_wr[d]),
      .reg_rd      (reg_rd[d]),
      .reg_addr    (reg_addr[d]),
      .reg_wdata   (reg_wdata[d]),
      .reg_rdata   (reg_rdata[d]),
      .reg_err     (reg_err[d])
    );
  end

  regs_capture u_regs_capture (
    .clk (cap_clk), .rst_n (domain_rst_n[0]), .count_rst_n (cap_count_rst_n),
    .reg_wr (reg_wr[0]), .reg_rd (reg_rd[0]), .reg_addr (reg_addr[0]), .reg_wdata (reg_wdata[0]),
    .reg_rdata (reg_rdata[0]), .reg_err (reg_err[0]),
    .status_locked (1'b1), .status_parity (1'b0), .status_progressive (1'b1),
    .ev_fields (1'b0), .ev_trs_errors (ev_trs_errors), .ev_line_errors (1'b0),
    .ev_field_errors (1'b0), .ev_overflows (1'b0),
    .cfg_scratch ()
  );

  regs_memory u_regs_memory (
    .clk (mem_clk), .rst_n (domain_rst_n[1]),
    .reg_wr (reg_wr[1]), .reg_rd (reg_rd[1]), .reg_addr (reg_addr[1]), .reg_wdata (reg_wdata[1]),
    .reg_rdata (reg_rdata[1]), .reg_err (reg_err[1]),
    .status_init_a (1'b1), .status_init_b (1'b0),
    .ev_fw_fields (1'b0), .ev_fw_dropped (1'b0), .ev_refresh_a (1'b0), .ev_refresh_b (1'b0),
    .cfg_scratch ()
  );

  regs_core u_regs_core (
    .clk (core_clk), .rst_n (domain_rst_n[2]),
    .reg_wr (reg_wr[2]), .reg_rd (reg_rd[2]), .reg_addr (reg_addr[2]), .reg_wdata (reg_wdata[2]),
    .reg_rdata (reg_rdata[2]), .reg_err (reg_err[2]),
    .status_input_lost (1'b0), .status_history_valid (2'b10), .status_job_running (1'b1),
    .status_stale (1'b0),
    .last_job (32'h1234_0105),
    .ev_jobs (ev_jobs), .ev_jobs_abandoned (1'b0), .ev_loss_events (1'b0),
    .unit_read_value (32'h0), .unit_read_hit (1'b0),
    .cfg_control (), .cfg_di_mode (), .cfg_di_weights (), .cfg_di_coring (), .cfg_di_gain (),
    .cfg_di_vtap (), .cfg_di_edge (), .cfg_scratch ()
  );

  regs_output u_regs_output (
    .clk (out_clk), .rst_n (domain_rst_n[3]),
    .reg_wr (reg_wr[3]), .reg_rd (reg_rd[3]), .reg_addr (reg_addr[3]), .reg_wdata (reg_wdata[3]),
    .reg_rdata (reg_rdata[3]), .reg_err (reg_err[3]),
    .status_shown (1'b1), .status_buffer (2'd2), .status_input_lost (1'b0), .status_stale (1'b0),
    .ev_frames_shown (1'b0), .ev_frames_repeated (1'b0), .ev_frames_dropped (1'b0),
    .ev_underflows (1'b0), .ev_matte_frames (1'b0),
    .cfg_control (), .cfg_matte (), .cfg_scratch ()
  );

  // BOOKKEEPING
  int errors, test_errors, passed, failed;

  task automatic fail(input string msg);
    $display("%t ERROR %s", $realtime, msg);
    errors++;
    test_errors++;
  endtask

  task automatic begin_test();
    test_errors = 0;
  endtask

  task automatic end_test(input string name);
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, test_errors);
    end
  endtask

  // USB FIFO CHIP MODEL
  byte unsigned to_fpga [$];
  byte unsigned from_fpga [$];
  int  rx_stall;   // percent of clocks the chip has no byte to offer
  int  tx_stall;   // percent of clocks the chip cannot take a byte
  bit  prev_oe_low, prev_d_oe, prev_oe_n;
  int  refused_writes, refused_retries, dropped_reads, reads_after_drop;
  bit  last_write_refused, last_read_dropped;

  always @(posedge host_clk) begin
    if (!usb_rxf_n && !usb_rd_n)
      void'(to_fpga.pop_front());
    if (!usb_txe_n && !usb_wr_n)
      from_fpga.push_back(usb_d_out);

    if (host_rst_n) begin
      if (usb_d_oe && !usb_oe_n)
        fail("USB data bus driven from both ends");
      if (usb_d_oe && prev_oe_low)
        fail("no idle clock after the chip stopped driving");
      if (!usb_oe_n && prev_d_oe)
        fail("no idle clock after the FPGA stopped driving");
      if (!usb_rd_n && prev_oe_n)
        fail("usb_rd_n fell without usb_oe_n low the clock before");
      if (!usb_wr_n && !usb_d_oe)
        fail("usb_wr_n low with the data bus not driven");
      if (!usb_wr_n && !prev_d_oe)
        fail("usb_wr_n low without usb_d_oe the clock before");

      // edges that the bridge only sees a clock later
      if (!usb_wr_n) begin
        refused_writes  += usb_txe_n;
        refused_retries += usb_txe_n && last_write_refused;
        last_write_refused = usb_txe_n;
      end
      dropped_reads    += !usb_rd_n && usb_rxf_n;
      reads_after_drop += !usb_rd_n && !usb_rxf_n && last_read_dropped;
      last_read_dropped = !usb_rd_n && usb_rxf_n;
    end
    prev_oe_low = !usb_oe_n;
    prev_d_oe   = usb_d_oe;
    prev_oe_n   = usb_oe_n;

    #1ns;
    usb_rxf_n <= !(to_fpga.size() > 0 && $urandom_range(99) >= rx_stall);
    usb_d_in  <= to_fpga.size() > 0 ? to_fpga[0] : 8'hXX;
    usb_txe_n <= $urandom_range(99) < tx_stall;
  end

  // FAKE PORT BRIDGES
  // Host clock, command order, write acknowledged some clocks after its
  // data is complete, reads answered word by word.
  logic [31:0] memory [2][int];
  bit          port_up [2];
  int          read_delay [2];
  int          cmd_stall;

  typedef struct {
    bit          write;
    logic [23:0] addr;
    int          len;
  } command_t;

  command_t    cmd_queue [2][$];
  logic [31:0] wdata_queue [2][$];
  logic [31:0] rdata_queue [2][$];
  int          bad_rd_ready;

  for (genvar c = 0; c < 2; c++) begin : g_bridge
    int busy;
    int delay_left;
    bit was_up;
    command_t head;

    initial begin
      busy       = 0;
      delay_left = 0;
      was_up     = 1'b1;
    end

    always @(posedge host_clk) begin
      mem_far_reset[c] <= port_up[c] && !was_up;
      was_up = port_up[c];
      mem_wr_ack[c] <= 1'b0;

      if (!mem_rd_ready[c]) bad_rd_ready++;

      if (!port_up[c]) begin
        cmd_queue[c].delete();
        wdata_queue[c].delete();
        rdata_queue[c].delete();
        busy = 0;
        delay_left = 0;
      end else begin
        if (mem_cmd_valid[c] && mem_cmd_ready[c])
          cmd_queue[c].push_back('{mem_cmd_write[c], mem_cmd_addr[c], int'(mem_cmd_len[c])});
        if (mem_wr_valid[c] && mem_wr_ready[c])
          wdata_queue[c].push_back(mem_wr_data[c]);
        if (mem_rd_valid[c] && mem_rd_ready[c])
          void'(rdata_queue[c].pop_front());

        if (busy > 0) begin
          busy--;
        end else if (cmd_queue[c].size() > 0) begin
          head = cmd_queue[c][0];
          if (head.write && wdata_queue[c].size() >= head.len) begin
            for (int i = 0; i < head.len; i++)
              memory[c][int'(head.addr) + i] = wdata_queue[c].pop_front();
            void'(cmd_queue[c].pop_front());
            mem_wr_ack[c] <= 1'b1;
            busy = 5;
          end else if (!head.write && delay_left < read_delay[c]) begin
            delay_left++;
          end else if (!head.write) begin
            delay_left = 0;
            for (int i = 0; i < head.len; i++)
              rdata_queue[c].push_back(memory[c].exists(int'(head.addr) + i)
                                       ? memory[c][int'(head.addr) + i] : 32'hDEAD_0000 + i);
            void'(cmd_queue[c].pop_front());
          end
        end
      end

      #1ns;
      mem_port_open[c] <= port_up[c];
      mem_cmd_ready[c] <= port_up[c] && $urandom_range(99) >= cmd_stall;
      mem_wr_ready[c]  <= port_up[c] && $urandom_range(99) >= cmd_stall;
      mem_rd_valid[c]  <= port_up[c] && rdata_queue[c].size() > 0 && $urandom_range(99) >= cmd_stall;
      mem_rd_data[c]   <= rdata_queue[c].size() > 0 ? rdata_queue[c][0] : 32'hX;
    end
  end

  // TRANSACTIONS
  typedef byte unsigned bytes_t [$];

  function automatic bytes_t be32(input logic [31:0] value);
    return '{value[31:24], value[23:16], value[15:8], value[7:0]};
  endfunction

  function automatic bytes_t be16(input logic [15:0] value);
    return '{value[15:8], value[7:0]};
  endfunction

  task automatic send(input bytes_t request);
    foreach (request[i]) to_fpga.push_back(request[i]);
  endtask

  task automatic expect_reply(input bytes_t expected, input string what, input int limit_us = 200);
    int waited = 0;
    bit mismatch = 1'b0;
    while (from_fpga.size() < expected.size()) begin
      @(posedge host_clk);
      waited++;
      if (waited > limit_us * 60) begin
        fail($sformatf("%s: reply timeout, %0d of %0d bytes", what, from_fpga.size(), expected.size()));
        from_fpga.delete();
        return;
      end
    end
    foreach (expected[i]) begin
      automatic byte unsigned got = from_fpga.pop_front();
      if (got !== expected[i] && !mismatch) begin
        fail($sformatf("%s: reply byte %0d is %02x, expected %02x", what, i, got, expected[i]));
        mismatch = 1'b1;
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] value, input logic [7:0] status);
    send({8'h01, be16(addr), be32(value)});
    expect_reply('{8'h81, status}, $sformatf("write %04x", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, input logic [31:0] value, input logic [7:0] status);
    send({8'h02, be16(addr)});
    expect_reply({8'h82, status, be32(value)}, $sformatf("read %04x", addr));
  endtask

  task automatic mem_write(input bit channel, input logic [23:0] addr, input logic [15:0] count,
                           input logic [31:0] seed, input logic [7:0] status);
    bytes_t request = {8'h03, be32({7'b0, channel, addr}), be16(count)};
    for (int i = 0; i <= int'(count); i++) request = {request, be32(seed + i * 32'h0101_0101)};
    send(request);
    expect_reply('{8'h83, status}, $sformatf("mem write %0d:%06x", channel, addr));
  endtask

  task automatic trace_read(input logic [7:0] unit, input logic [15:0] start, input logic [15:0] count,
                            input logic [7:0] status);
    bytes_t expected = '{8'h85, status};
    if (status == 8'h00)
      for (int i = 0; i <= int'(count); i++) begin
        automatic logic [71:0] word = trace_word(int'(unit), int'(start) + i);
        for (int b = 8; b >= 0; b--) expected = {expected, word[b*8 +: 8]};
      end
    send({8'h05, unit, be16(start), be16(count)});
    expect_reply(expected, $sformatf("trace read %0d:%0d+%0d", unit, start, count), 200 + int'(count));
  endtask

  task automatic mem_read(input bit channel, input logic [23:0] addr, input logic [15:0] count,
                          input logic [31:0] seed, input logic [7:0] status);
    bytes_t expected = '{8'h84, status};
    if (status == 8'h00)
      for (int i = 0; i <= int'(count); i++) expected = {expected, be32(seed + i * 32'h0101_0101)};
    send({8'h04, be32({7'b0, channel, addr}), be16(count)});
    expect_reply(expected, $sformatf("mem read %0d:%06x", channel, addr));
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    passed = 0;
    failed = 0;
    bad_rd_ready = 0;
    trace_stopped = 4'b0000;
    trace_setting = '{default: 32'h0};
    trace_strobes = '{default: 0};
    trace_bad_strobes = 0;
    domain_hold_n = '1;
    out_clk_run = 1'b1;
    arst_n = 1'b1;
    usb_d_in = '0;
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
    ev_trs_errors = 1'b0;
    ev_jobs = 1'b0;
    rx_stall = 20;
    tx_stall = 20;
    prev_oe_low = 1'b0;
    prev_d_oe = 1'b0;
    prev_oe_n = 1'b1;
    refused_writes = 0;
    refused_retries = 0;
    dropped_reads = 0;
    reads_after_drop = 0;
    last_write_refused = 1'b0;
    last_read_dropped = 1'b0;
    port_up = '{1'b1, 1'b1};
    read_delay = '{0, 0};
    cmd_stall = 30;

    #1ns;
    arst_n = 1'b0;
    #100ns;
    arst_n = 1'b1;
    #200ns;

    begin_test();
    reg_read(16'h0000, 32'h5650_5531, 8'h00);
    reg_write(16'h0004, 32'hCAFE_F00D, 8'h00);
    reg_read(16'h0004, 32'hCAFE_F00D, 8'h00);
    reg_write(16'h0000, 32'h0, 8'h00);
    reg_read(16'h0000, 32'h5650_5531, 8'h00);
    reg_read(16'h0010, 32'h0, 8'h02);
    reg_read(16'h5000, 32'h0, 8'h02);
    reg_write(16'hF004, 32'h1, 8'h02);
    end_test("host registers and bad addresses");

    begin_test();
    send('{8'h55});
    expect_reply('{8'hFF, 8'h03}, "bad opcode");
    send('{8'h00});
    expect_reply('{8'hFF, 8'h03}, "opcode 0");
    reg_read(16'h0000, 32'h5650_5531, 8'h00);
    end_test("bad opcode keeps the bridge in step");

    begin_test();
    reg_read(16'h1000, 32'h5, 8'h00);
    reg_read(16'h2000, 32'h1, 8'h00);
    reg_read(16'h3000, 32'h1, 8'h00);
    reg_read(16'h3001, 32'h10, 8'h00);
    reg_read(16'h3002, 32'hC, 8'h00);
    reg_read(16'h3006, 32'h1234_0105, 8'h00);
    reg_read(16'h4001, 32'h0010_8080, 8'h00);
    reg_read(16'h4007, 32'h5, 8'h00);
    for (int d = 1; d <= 4; d++) begin
      automatic logic [15:0] scratch_addr = {4'(d), 12'(d == 1 ? 6 : d == 2 ? 5 : d == 3 ? 7 : 8)};
      reg_write(scratch_addr, 32'hA5A5_0000 + d, 8'h00);
      reg_read(scratch_addr, 32'hA5A5_0000 + d, 8'h00);
      reg_read({4'(d), 12'h0FF}, 32'h0, 8'h02);
      reg_write({4'(d), 12'h0FF}, 32'h1, 8'h02);
    end
    reg_write(16'h3003, 32'h77, 8'h00);
    reg_read(16'h3003, 32'h0, 8'h00);
    reg_write(16'h4000, 32'hFFFF_FFFF, 8'h00);
    reg_read(16'h4000, 32'h1, 8'h00);
    end_test("domain registers across four clocks");

    begin_test();
    repeat (5) begin
      @(posedge cap_clk) ev_trs_errors <= 1'b1;
      @(posedge cap_clk) ev_trs_errors <= 1'b0;
    end
    repeat (3) begin
      @(posedge core_clk) ev_jobs <= 1'b1;
      @(posedge core_clk) ev_jobs <= 1'b0;
    end
    reg_read(16'h1002, 32'd5, 8'h00);
    reg_read(16'h3003, 32'd3, 8'h00);
    end_test("event counters");

    // Core held in reset through SOFT_RESET, so its slave never answers
    begin_test();
    reg_write(16'h3007, 32'h1111_2222, 8'h00);
    reg_write(16'h0001, 32'h4, 8'h00);
    reg_read(16'h0001, 32'h4, 8'h00);
    begin
      realtime start = $realtime;
      reg_write(16'h3007, 32'h3333_4444, 8'h01);
      if ($realtime - start < REG_TIMEOUT * 16.66ns)
        fail("timeout answered before REG_TIMEOUT clocks");
    end
    reg_read(16'h3001, 32'h0, 8'h01);
    reg_read(16'h0003, 32'd2, 8'h00);
    reg_read(16'h2000, 32'h1, 8'h00);
    reg_write(16'h0001, 32'h0, 8'h00);
    #1us;
    reg_read(16'h3007, 32'h0, 8'h00);
    reg_read(16'h3001, 32'h10, 8'h00);
    end_test("timeout against a domain held in reset");

    // The memory domain leaves reset while a request is raised, and must
    // neither execute nor answer it
    begin_test();
    reg_write(16'h2005, 32'h0000_0055, 8'h00);
    domain_hold_n[1] = 1'b0;
    #100ns;
    send({8'h01, be16(16'h2005), be32(32'h0000_0066)});
    #5us;
    domain_hold_n[1] = 1'b1;
    expect_reply('{8'h81, 8'h01}, "write raised before the reset ended");
    reg_read(16'h2005, 32'h0, 8'h00);
    end_test("request raised before the slave left reset");

    // Output clock stopped in the middle of the test
    begin_test();
    out_clk_run = 1'b0;
    reg_read(16'h4001, 32'h0, 8'h01);
    out_clk_run = 1'b1;
    #1us;
    reg_read(16'h4001, 32'h0010_8080, 8'h00);
    reg_read(16'h0003, 32'd4, 8'h00);
    end_test("timeout against a stopped clock");

    // The output clock stops inside a read of MATTE and returns after two
    // timeouts, while a read of SCRATCH waits. The held MATTE answer must be
    // dropped and SCRATCH read for itself.
    begin_test();
    reg_write(16'h4008, 32'h5A5A_0001, 8'h00);
    fork
      begin
        @(posedge reg_rd[3]);
        out_clk_run = 1'b0;
      end
      reg_read(16'h4001, 32'h0, 8'h01);
    join
    reg_read(16'h4008, 32'h0, 8'h01);
    send({8'h02, be16(16'h4008)});
    #2us;
    out_clk_run = 1'b1;
    expect_reply({8'h82, 8'h00, be32(32'h5A5A_0001)}, "read of SCRATCH after the clock returned");
    reg_read(16'h4001, 32'h0010_8080, 8'h00);
    reg_read(16'h0003, 32'd6, 8'h00);
    end_test("answer held over a clock stop is dropped");

    // Access in the first host clocks after a domain reset ends
    begin_test();
    reg_write(16'h0001, 32'h1, 8'h00);
    send({8'h01, be16(16'h0001), be32(32'h0)});
    send({8'h02, be16(16'h1006)});
    expect_reply('{8'h81, 8'h00}, "release capture");
    expect_reply({8'h82, 8'h00, be32(32'h0)}, "read right after release");
    end_test("access right after a soft reset ends");

    begin_test();
    mem_write(0, 24'h000100, 16'd15, 32'h1000_0000, 8'h00);
    mem_read(0, 24'h000100, 16'd15, 32'h1000_0000, 8'h00);
    mem_write(1, 24'h123400, 16'd255, 32'h2000_0000, 8'h00);
    mem_read(1, 24'h123400, 16'd255, 32'h2000_0000, 8'h00);
    mem_write(1, 24'hFFFFFF, 16'd0, 32'h3000_0000, 8'h00);
    mem_read(1, 24'hFFFFFF, 16'd0, 32'h3000_0000, 8'h00);
    mem_read(0, 24'h000108, 16'd3, 32'h1000_0000 + 8 * 32'h0101_0101, 8'h00);
    if (memory[0][32'h100 + 5] !== 32'h1000_0000 + 5 * 32'h0101_0101)
      fail("channel A memory content");
    if (memory[1].exists(32'h100))
      fail("channel A write reached channel B");
    end_test("memory write and read on both channels");

    begin_test();
    mem_write(0, 24'h000200, 16'd256, 32'h4000_0000, 8'h02);
    mem_write(0, 24'h0002F0, 16'd31, 32'h4000_0000, 8'h02);
    mem_read(1, 24'h0000F0, 16'd16, 32'h0, 8'h02);
    send({8'h04, be32(32'h0400_0000), be16(16'd0)});
    expect_reply('{8'h84, 8'h02}, "target above the channel bit");
    reg_read(16'h0000, 32'h5650_5531, 8'h00);
    if (memory[0].exists(32'h200) || memory[0].exists(32'h2F0))
      fail("rejected write reached the memory");
    end_test("bad memory targets drain their data");

    begin_test();
    port_up[0] = 1'b0;
    #200ns;
    mem_write(0, 24'h000300, 16'd7, 32'h5000_0000, 8'h04);
    mem_read(0, 24'h000300, 16'd7, 32'h0, 8'h04);
    mem_write(1, 24'h000300, 16'd7, 32'h5000_0000, 8'h00);
    port_up[0] = 1'b1;
    #200ns;
    mem_write(0, 24'h000300, 16'd7, 32'h5000_0000, 8'h00);
    mem_read(0, 24'h000300, 16'd7, 32'h5000_0000, 8'h00);
    end_test("closed port answers PORT_CLOSED");

    // Port closes while a slow read and a long write are in progress
    begin_test();
    read_delay[0] = 2000;
    send({8'h04, be32(32'h0000_0300), be16(16'd7)});
    #2us;
    port_up[0] = 1'b0;
    #300ns;
    port_up[0] = 1'b1;
    expect_reply('{8'h84, 8'h04}, "read cut by a port reset");
    read_delay[0] = 0;
    tx_stall = 0;
    rx_stall = 50;
    fork
      mem_write(0, 24'h000400, 16'd200, 32'h6000_0000, 8'h04);
      begin
        #10us;
        port_up[0] = 1'b0;
        #300ns;
        port_up[0] = 1'b1;
      end
    join
    rx_stall = 20;
    tx_stall = 20;
    mem_read(0, 24'h000300, 16'd7, 32'h5000_0000, 8'h00);
    mem_write(0, 24'h000400, 16'd3, 32'h7000_0000, 8'h00);
    mem_read(0, 24'h000400, 16'd3, 32'h7000_0000, 8'h00);
    end_test("port reset during an access");

    begin_test();
    send({8'h02, be16(16'h0000)});
    send({8'h01, be16(16'h2005), be32(32'h0BAD_F00D)});
    send({8'h02, be16(16'h2005)});
    send('{8'hAB});
    send({8'h04, be32(32'h0112_3400), be16(16'd1)});
    expect_reply({8'h82, 8'h00, be32(32'h5650_5531)}, "burst 1");
    expect_reply('{8'h81, 8'h00}, "burst 2");
    expect_reply({8'h82, 8'h00, be32(32'h0BAD_F00D)}, "burst 3");
    expect_reply('{8'hFF, 8'h03}, "burst 4");
    expect_reply({8'h84, 8'h00, be32(32'h2000_0000), be32(32'h2101_0101)}, "burst 5");
    end_test("back-to-back requests");

    begin_test();
    reg_write(16'h0112, 32'h0000_0123, 8'h00);
    reg_write(16'h0132, 32'h0000_0456, 8'h00);
    reg_read(16'h0112, 32'h0000_0123, 8'h00);
    reg_read(16'h0132, 32'h0000_0456, 8'h00);
    reg_read(16'h0102, 32'h0, 8'h00);
    reg_read(16'h0113, 32'h0, 8'h02);
    reg_write(16'h011F, 32'h1, 8'h02);
    reg_read(16'h0140, 32'h0, 8'h02);
    if (trace_strobes[1] != 2 || trace_strobes[3] != 1 || trace_strobes[0] != 0 || trace_strobes[2] != 0)
      fail($sformatf("trace register strobes %0d %0d %0d %0d", trace_strobes[0], trace_strobes[1],
                     trace_strobes[2], trace_strobes[3]));
    end_test("trace registers at 0x100 + 0x10 * unit");

    begin_test();
    trace_read(8'd1, 16'd0, 16'd0, 8'h05);
    trace_stopped = 4'b0110;
    trace_read(8'd0, 16'd5, 16'd3, 8'h05);
    trace_read(8'd4, 16'd0, 16'd0, 8'h02);
    trace_read(8'd255, 16'd0, 16'd0, 8'h02);
    trace_read(8'd1, 16'd2000, 16'd48, 8'h02);
    trace_read(8'd1, 16'd2048, 16'd0, 8'h02);
    trace_read(8'd1, 16'd0, 16'hFFFF, 8'h02);
    trace_read(8'd1, 16'd2047, 16'd0, 8'h00);
    trace_read(8'd2, 16'd10, 16'd2, 8'h00);
    tx_stall = 60;
    trace_read(8'd1, 16'd1990, 16'd57, 8'h00);
    tx_stall = 20;
    trace_read(8'd2, 16'd0, 16'd2047, 8'h00);
    reg_read(16'h0000, 32'h5650_5531, 8'h00);
    if (trace_bad_strobes != 0)
      fail($sformatf("%0d sample strobes to a unit not stopped", trace_bad_strobes));
    end_test("TRACE_READ status, range and samples");

    begin_test();
    send({8'h05, 8'd2, be16(16'd100), be16(16'd1)});
    send({8'h02, be16(16'h0000)});
    send({8'h05, 8'd3, be16(16'd0), be16(16'd0)});
    send('{8'h06});
    expect_reply({8'h85, 8'h00, 8'hC2, be32(32'd100 * 32'h0001_0003), be32(32'hA000_0000 + 100),
                  8'hC2, be32(32'd101 * 32'h0001_0003), be32(32'hA000_0000 + 101)}, "trace burst 1");
    expect_reply({8'h82, 8'h00, be32(32'h5650_5531)}, "trace burst 2");
    expect_reply('{8'h85, 8'h05}, "trace burst 3");
    expect_reply('{8'hFF, 8'h03}, "trace burst 4");
    end_test("TRACE_READ between other requests");

    if (bad_rd_ready != 0) begin
      failed++;
      $display("FAIL rd_ready was low on %0d clocks", bad_rd_ready);
    end
    if (refused_writes == 0 || refused_retries == 0 || dropped_reads == 0 || reads_after_drop == 0) begin
      failed++;
      $display("FAIL flag edges not reached: %0d writes refused, %0d retries refused, %0d reads dropped, %0d reads right after a drop",
               refused_writes, refused_retries, dropped_reads, reads_after_drop);
    end else begin
      $display("flag edges: %0d writes refused, %0d retries refused, %0d reads dropped, %0d reads right after a drop",
               refused_writes, refused_retries, dropped_reads, reads_after_drop);
    end
    if (from_fpga.size() != 0) begin
      failed++;
      $display("FAIL %0d unexpected reply bytes", from_fpga.size());
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
