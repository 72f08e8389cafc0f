// Unit testbench of field_writer with a port bridge and SDRAM model.
`timescale 1ns / 1ps

module tb_field_writer #(
  parameter int H_ACTIVE = 64,
  parameter int V_ACTIVE = 16
);

  localparam int WORDS       = H_ACTIVE / 2;
  localparam int LINE_STRIDE = 1 << $clog2(WORDS);
  localparam int SLOT_WORDS  = V_ACTIVE * LINE_STRIDE;
  localparam int ACK_DELAY   = 40;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rd_en;
  logic [33:0] rd_data = '0;
  logic        rd_empty = 1'b1;
  logic        r_open = 1'b1;
  logic        r_far_reset = 1'b0;
  logic        cmd_valid;
  logic        cmd_ready = 1'b0;
  logic        cmd_write;
  logic [23:0] cmd_addr;
  logic [8:0]  cmd_len;
  logic        wr_valid;
  logic        wr_ready = 1'b0;
  logic [31:0] wr_data;
  logic        port_open = 1'b1;
  logic        far_reset = 1'b0;
  logic        wr_ack = 1'b0;
  logic        msg_out_wr_en;
  logic [31:0] msg_out_wr_data;
  logic        msg_out_wr_full = 1'b1;
  logic        msg_out_w_open = 1'b0;
  logic        msg_out_w_far_reset = 1'b0;
  logic        msg_in_rd_en;
  logic [31:0] msg_in_rd_data = '0;
  logic        msg_in_rd_empty = 1'b1;
  logic        msg_in_r_open = 1'b1;
  logic        msg_in_r_far_reset = 1'b0;
  logic        ev_fw_fields, ev_fw_dropped;
  logic [2:0]  probe_slot;
  logic        probe_have_slot;

  always #3.704 clk = ~clk;

  field_writer #(.H_ACTIVE(H_ACTIVE), .V_ACTIVE(V_ACTIVE)) dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // CAPTURE FIFO, MESSAGE FIFOS AND PORT BRIDGE MODELS
  logic [33:0] capture_q [$];
  logic [31:0] msg_in_q [$];
  logic [31:0] msg_out_q [$];
  logic [31:0] data_q [$];
  logic [23:0] cmd_addr_q [$];
  int          cmd_len_q [$];
  int          ack_due [$];
  logic [31:0] memory [int];
  int          bad_bursts = 0;
  int          acks_given = 0;
  int          fields_seen = 0, dropped_seen = 0;
  int          cycle = 0;
  bit          stall = 0;
  bit          hold_acks = 0;
  int          grants_while_held = 0;
  int          last_ack_cycle = 0;

  always @(posedge clk) begin
    cycle++;

    if (rd_en && capture_q.size() > 0) void'(capture_q.pop_front());
    if (msg_in_rd_en && msg_in_q.size() > 0) begin
      if (msg_in_q[0][31:28] == 4'h3 && (dut.have_slot || dut.done_pending)) grants_while_held++;
      void'(msg_in_q.pop_front());
    end
    if (msg_out_wr_en && rst_n) msg_out_q.push_back(msg_out_wr_data);
    if (wr_valid && wr_ready) data_q.push_back(wr_data);
    if (cmd_valid && cmd_ready) begin
      if (!cmd_write || cmd_len == 0 || cmd_len > 256 || (int'(cmd_addr) / 256) != (int'(cmd_addr) + int'(cmd_len) - 1) / 256)
        bad_bursts++;
      cmd_addr_q.push_back(cmd_addr);
      cmd_len_q.push_back(int'(cmd_len));
    end

    // Arbiter grants a burst only once its whole data is in the FIFO
    if (cmd_len_q.size() > 0 && data_q.size() >= cmd_len_q[0]) begin
      int len;
      logic [23:0] addr;
      len  = cmd_len_q.pop_front();
      addr = cmd_addr_q.pop_front();
      for (int i = 0; i < len; i++) memory[int'(addr) + i] = data_q.pop_front();
      ack_due.push_back(cycle + ACK_DELAY);
    end

    wr_ack <= 1'b0;
    if (ack_due.size() > 0 && ack_due[0] <= cycle && !hold_acks) begin
      void'(ack_due.pop_front());
      wr_ack <= 1'b1;
      acks_given++;
      last_ack_cycle = cycle;
    end

    rd_empty       <= (capture_q.size() == 0);
    rd_data        <= (capture_q.size() > 0) ? capture_q[0] : 34'h0;
    msg_in_rd_empty <= (msg_in_q.size() == 0);
    msg_in_rd_data <= (msg_in_q.size() > 0) ? msg_in_q[0] : 32'h0;
    wr_ready       <= port_open && !stall && (data_q.size() < 512);
    cmd_ready      <= port_open && !stall && (cmd_len_q.size() < 16);

    if (rst_n) begin
      fields_seen  += int'(ev_fw_fields);
      dropped_seen += int'(ev_fw_dropped);
    end
  end

  // Bus stalls now and then
  always @(posedge clk) stall <= ($urandom_range(0, 7) == 0);

  // STIMULUS
  function automatic logic [31:0] pixel(input int seq, input int line, input int word);
    return 32'(seq * 32'h0100_0000 + line * 32'h0001_0000 + word * 32'h0000_0011 + 32'h0101);
  endfunction

  task automatic push_field(input int seq, input bit parity, input int lines, input bit error,
                            input int cut_after = -1);
    capture_q.push_back({2'b01, 16'(seq), 15'b0, parity});
    for (int l = 0; l < lines; l++)
      for (int w = 0; w < WORDS; w++) begin
        if (cut_after >= 0 && l * WORDS + w >= cut_after) return;
        capture_q.push_back({2'b00, pixel(seq, l, w)});
      end
    capture_q.push_back({2'b10, 12'(lines), 18'b0, lines == V_ACTIVE, error});
  endtask

  task automatic grant(input int slot);
    @(posedge clk);
    msg_in_q.push_back({4'h3, 25'b0, 3'(slot)});
  endtask

  task automatic wait_message(output logic [31:0] message, output bit got, input int limit = 20000);
    got = 0;
    message = '0;
    for (int i = 0; i < limit && !got; i++) begin
      @(posedge clk);
      if (msg_out_q.size() > 0) begin
        message = msg_out_q.pop_front();
        got = 1;
      end
    end
  endtask

  function automatic logic [31:0] done_msg(input int slot, input int seq, input bit parity,
                                           input bit progressive, input bit ok, input bit restart);
    return {4'h2, restart, ok, progressive, parity, 16'(seq), 5'b0, 3'(slot)};
  endfunction

  function automatic bit slot_holds(input int slot, input int seq, input int lines);
    int errors = 0;
    for (int l = 0; l < lines; l++)
      for (int w = 0; w < WORDS; w++) begin
        int addr = slot * SLOT_WORDS + l * LINE_STRIDE + w;
        if (!memory.exists(addr) || memory[addr] != pixel(seq, l, w)) errors++;
      end
    if (errors != 0) $display("  %0d words wrong in slot %0d", errors, slot);
    return errors == 0;
  endfunction

  task automatic expect_done(input string name, input logic [31:0] expected);
    logic [31:0] message;
    bit got;
    wait_message(message, got);
    if (got && message != expected) $display("  got %h, expected %h", message, expected);
    check(name, got && message == expected);
  endtask

  task automatic reopen_msg_out();
    @(posedge clk);
    msg_out_w_open      <= 1'b1;
    msg_out_wr_full     <= 1'b0;
    msg_out_w_far_reset <= 1'b1;
    @(posedge clk);
    msg_out_w_far_reset <= 1'b0;
  endtask

  task automatic close_msg_out();
    @(posedge clk);
    msg_out_w_open  <= 1'b0;
    msg_out_wr_full <= 1'b1;
  endtask

  task automatic close_capture(input int clocks);
    @(posedge clk);
    r_open <= 1'b0;
    capture_q.delete();
    repeat (clocks) @(posedge clk);
    r_open      <= 1'b1;
    r_far_reset <= 1'b1;
    @(posedge clk);
    r_far_reset <= 1'b0;
  endtask

  task automatic wait_drain(output bit reached);
    reached = 0;
    for (int i = 0; i < 20000 && !reached; i++) begin
      @(posedge clk);
      if (dut.state == 2'd3) reached = 1;
    end
  endtask

  initial begin
    logic [31:0] message;
    bit got;
    bit reached;
    int acks_before;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // Power-up: the message FIFO opens with a far reset in its first open clock
    repeat (20) @(posedge clk);
    check("no NEED while the message FIFO is closed", msg_out_q.size() == 0);
    reopen_msg_out();
    wait_message(message, got, 50);
    check("NEED after reset", got && message == 32'h1000_0000);
    repeat (50) @(posedge clk);
    check("one NEED for reset and far reset together", msg_out_q.size() == 0);
    msg_out_q.delete();

    // Interlaced field into slot 3
    grant(3);
    repeat (10) @(posedge clk);
    push_field(5, 1, V_ACTIVE / 2, 0);
    wait_message(message, got);
    check("DONE after every burst acknowledged", got && acks_given == V_ACTIVE / 2 * ((WORDS + 255) / 256)
         );
    check("first DONE after reset carries restart",
          message == done_msg(3, 5, 1, 0, 1, 1));
    check("field 5 stored line by line in slot 3", slot_holds(3, 5, V_ACTIVE / 2));

    // Field with no slot is dropped
    push_field(6, 0, V_ACTIVE / 2, 0);
    repeat (2000) @(posedge clk);
    check("field without a slot dropped", dropped_seen == 1 && msg_out_q.size() == 0);

    // Progressive frame into slot 6
    grant(6);
    repeat (10) @(posedge clk);
    push_field(7, 0, V_ACTIVE, 0);
    expect_done("progressive DONE", done_msg(6, 7, 0, 1, 1, 0));
    check("frame 7 stored in slot 6", slot_holds(6, 7, V_ACTIVE));

    // Field ending with error
    grant(1);
    repeat (10) @(posedge clk);
    push_field(8, 1, V_ACTIVE / 2, 1);
    expect_done("DONE without ok for a field with error", done_msg(1, 8, 1, 0, 0, 0));

    // Words lost inside a field
    grant(2);
    repeat (10) @(posedge clk);
    push_field(9, 0, V_ACTIVE / 2, 0, WORDS + 5);
    capture_q.push_back({2'b10, 12'(V_ACTIVE / 2), 18'b0, 1'b0, 1'b0});
    expect_done("short field gives DONE without ok", done_msg(2, 9, 0, 0, 0, 0));

    // Capture FIFO closes in mid-field: abandoned, same slot reused, restart set
    grant(4);
    repeat (10) @(posedge clk);
    push_field(10, 1, V_ACTIVE / 2, 0, WORDS + 7);
    repeat (3000) @(posedge clk);
    acks_before = acks_given;
    r_open <= 1'b0;
    capture_q.delete();
    repeat (20) @(posedge clk);
    r_open <= 1'b1;
    repeat (1000) @(posedge clk);
    check("abandoned field sends no DONE", msg_out_q.size() == 0);
    check("partial burst padded and written", acks_given == acks_before + 1);
    push_field(11, 0, V_ACTIVE / 2, 0);
    expect_done("next field in the same slot with restart", done_msg(4, 11, 0, 0, 1, 1));
    check("field 11 stored in slot 4", slot_holds(4, 11, V_ACTIVE / 2));

    // Message port reopens while no slot is held
    @(posedge clk);
    msg_out_w_far_reset <= 1'b1;
    @(posedge clk);
    msg_out_w_far_reset <= 1'b0;
    wait_message(message, got, 50);
    check("NEED after a far reset with no slot", got && message == 32'h1000_0000);

    check("FW_FIELDS and FW_DROPPED events", fields_seen == 5 && dropped_seen == 1);

    // Far reset of the FIFO the writer receives on is not answered
    @(posedge clk);
    msg_in_r_far_reset <= 1'b1;
    @(posedge clk);
    msg_in_r_far_reset <= 1'b0;
    repeat (50) @(posedge clk);
    check("no NEED for the far reset of the GRANT FIFO", msg_out_q.size() == 0);

    // Capture closes between END and DONE: the field keeps its own flag
    grant(5);
    repeat (10) @(posedge clk);
    hold_acks = 1;
    push_field(12, 1, V_ACTIVE / 2, 0);
    wait_drain(reached);
    close_capture(20);
    repeat (20) @(posedge clk);
    check("field waits for its bursts", reached && msg_out_q.size() == 0);
    hold_acks = 0;
    expect_done("field ended before the closure keeps restart clear", done_msg(5, 12, 1, 0, 1, 0));

    // A START dropped for want of a slot leaves restart pending
    push_field(0, 0, V_ACTIVE / 2, 0);
    repeat (2000) @(posedge clk);
    check("first field of the new run dropped", dropped_seen == 2 && msg_out_q.size() == 0);
    grant(5);
    repeat (10) @(posedge clk);
    push_field(1, 1, V_ACTIVE / 2, 0);
    expect_done("restart carried to the next field that starts", done_msg(5, 1, 1, 0, 1, 1));
    grant(6);
    repeat (10) @(posedge clk);
    push_field(2, 0, V_ACTIVE / 2, 0);
    expect_done("restart taken once", done_msg(6, 2, 0, 0, 1, 0));

    // Far reset while the DONE waits: the DONE goes out and no NEED follows
    grant(7);
    repeat (10) @(posedge clk);
    close_msg_out();
    push_field(3, 1, V_ACTIVE / 2, 0);
    wait_drain(reached);
    repeat (ACK_DELAY * 4) @(posedge clk);
    check("DONE held while the message FIFO is closed", reached && msg_out_q.size() == 0 && !dut.have_slot);
    reopen_msg_out();
    expect_done("DONE sent after the reopen", done_msg(7, 3, 1, 0, 1, 0));
    repeat (50) @(posedge clk);
    check("no NEED after a DONE that waited for the reopen", msg_out_q.size() == 0);

    // Writer reset with the message FIFO closed, reopened with a far reset
    close_msg_out();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    reopen_msg_out();
    wait_message(message, got, 50);
    repeat (50) @(posedge clk);
    check("one NEED after a writer reset and a far reset", got && message == 32'h1000_0000
          && msg_out_q.size() == 0);

    check("every burst inside one 256-word block", bad_bursts == 0);
    check("no GRANT reached the writer while it held a slot", grants_while_held == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
