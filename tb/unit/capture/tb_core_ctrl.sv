// Unit testbench of core_ctrl with scripted ring and triple-buffer messages.
`timescale 1ns / 1ps

module tb_core_ctrl;

  localparam int H_ACTIVE         = 64;
  localparam int V_ACTIVE         = 16;
  localparam int LOSS_CYCLES      = 128;
  localparam int RETURN_CYCLES    = 256;
  localparam int SLOT_WORDS       = V_ACTIVE * 32;
  localparam int HIST_PLANE_WORDS = (V_ACTIVE / 2) * 8;
  localparam int HIST_BASE        = 8 * SLOT_WORDS;

  localparam logic [1:0] FREE = 2'd0, WRITER = 2'd1, READY = 2'd2, HELD = 2'd3;
  localparam logic [1:0] BYPASS = 2'd0, FULL = 2'd1, INTRA = 2'd2;

  // CLOCKS
  logic clk = 1'b0;
  logic cap_clk = 1'b0;
  always #9.259 clk = ~clk;
  always #6.734 cap_clk = ~cap_clk;

  // DUT
  logic        rst_n = 1'b0;
  logic        presence_toggle = 1'b0;
  logic        cap_hold, input_lost;
  logic        ring_in_rd_en;
  logic [31:0] ring_in_rd_data = '0;
  logic        ring_in_rd_empty = 1'b1;
  logic        ring_in_r_open = 1'b1;
  logic        ring_in_r_far_reset = 1'b0;
  logic        ring_out_wr_en;
  logic [31:0] ring_out_wr_data;
  logic        ring_out_wr_full = 1'b0;
  logic        ring_out_w_open = 1'b1;
  logic        ring_out_w_far_reset = 1'b0;
  logic        tb_out_wr_en;
  logic [31:0] tb_out_wr_data;
  logic        tb_out_wr_full = 1'b1;
  logic        tb_out_w_open = 1'b0;
  logic        tb_out_w_far_reset = 1'b0;
  logic        tb_in_rd_en;
  logic [31:0] tb_in_rd_data = '0;
  logic        tb_in_rd_empty = 1'b1;
  logic        tb_in_r_open = 1'b1;
  logic        tb_in_r_far_reset = 1'b0;
  logic        job_start;
  logic [1:0]  job_mode;
  logic        job_parity, job_hist_valid, job_hist_write, job_loss;
  logic [23:0] job_f0_base, job_f1_base, job_f2_base, job_hist_base, job_buf_base;
  logic [1:0]  job_di_mode;
  logic [15:0] job_weights;
  logic [11:0] job_coring;
  logic [7:0]  job_gain;
  logic [6:0]  job_vtap;
  logic [9:0]  job_edge;
  logic        job_abort;
  logic        job_done = 1'b0;
  logic        job_hist_written = 1'b0;
  logic [4:0]  port_far_reset = '0;
  logic [4:0]  port_open = 5'h1F;
  logic        cfg_control = 1'b0;
  logic [1:0]  cfg_di_mode = 2'd3;
  logic [15:0] cfg_di_weights = 16'h1234;
  logic [11:0] cfg_di_coring = 12'h567;
  logic [7:0]  cfg_di_gain = 8'h89;
  logic [6:0]  cfg_di_vtap = 7'h2A;
  logic [9:0]  cfg_di_edge = 10'h3BC;
  logic        layer_written = 1'b0;
  logic [4:0]  status;
  logic        ev_jobs, ev_jobs_abandoned, ev_loss_events;
  logic [31:0] last_job;

  core_ctrl #(
    .H_ACTIVE      (H_ACTIVE),
    .V_ACTIVE      (V_ACTIVE),
    .LOSS_CYCLES   (LOSS_CYCLES),
    .RETURN_CYCLES (RETURN_CYCLES)
  ) dut (.*);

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

  // PRESENCE SOURCE
  bit capture_running = 1;
  int capture_count = 0;

  always @(posedge cap_clk)
    if (capture_running) begin
      capture_count <= (capture_count + 1) % 16;
      if (capture_count == 15) presence_toggle <= ~presence_toggle;
    end

  // MESSAGE FIFO MODELS
  logic [31:0] ring_in_q [$];
  logic [31:0] ring_out_q [$];
  logic [31:0] tb_in_q [$];
  logic [31:0] tb_out_q [$];
  int jobs_seen = 0, abandoned_seen = 0, losses_seen = 0, starts_seen = 0;
  int grants_while_held = 0;

  always @(posedge clk) begin
    if (ring_in_rd_en && ring_in_q.size() > 0) void'(ring_in_q.pop_front());
    if (tb_in_rd_en && tb_in_q.size() > 0) begin
      if (dut.have_buffer || dut.tb_done_pending || dut.job_running) grants_while_held++;
      void'(tb_in_q.pop_front());
    end
    // The message FIFOs are closed while the core is in reset
    if (ring_out_wr_en && rst_n) ring_out_q.push_back(ring_out_wr_data);
    if (tb_out_wr_en && rst_n) tb_out_q.push_back(tb_out_wr_data);
    ring_in_rd_empty <= (ring_in_q.size() == 0);
    ring_in_rd_data  <= (ring_in_q.size() > 0) ? ring_in_q[0] : 32'h0;
    tb_in_rd_empty   <= (tb_in_q.size() == 0);
    tb_in_rd_data    <= (tb_in_q.size() > 0) ? tb_in_q[0] : 32'h0;
    if (rst_n) begin
      jobs_seen      += int'(ev_jobs);
      abandoned_seen += int'(ev_jobs_abandoned);
      losses_seen    += int'(ev_loss_events);
      starts_seen    += int'(job_start);
    end
  end

  // MESSAGES
  localparam logic [31:0] NEED    = 32'h1000_0000;
  localparam logic [31:0] REQUEST = 32'h4000_0000;

  function automatic logic [31:0] done_msg(input int slot, input int seq, input bit parity,
                                           input bit progressive = 0, input bit ok = 1, input bit restart = 0);
    return {4'h2, restart, ok, progressive, parity, 16'(seq), 5'b0, 3'(slot)};
  endfunction

  function automatic logic [31:0] tb_done(input int buffer);
    return {4'h5, 26'b0, 2'(buffer)};
  endfunction

  task automatic send_ring(input logic [31:0] message);
    @(posedge clk);
    ring_in_q.push_back(message);
  endtask

  task automatic send_tb_grant(input int buffer);
    @(posedge clk);
    tb_in_q.push_back({4'h6, 26'b0, 2'(buffer)});
  endtask

  task automatic wait_ring_out(output logic [31:0] message, output bit got);
    got = 0;
    message = '0;
    for (int i = 0; i < 100 && !got; i++) begin
      @(posedge clk);
      if (ring_out_q.size() > 0) begin
        message = ring_out_q.pop_front();
        got = 1;
      end
    end
  endtask

  task automatic expect_grant(input string name, input int slot);
    logic [31:0] message;
    bit got;
    wait_ring_out(message, got);
    if (!got) $display("  no GRANT");
    else if (message != {4'h3, 25'b0, 3'(slot)}) $display("  got %h", message);
    check(name, got && message == {4'h3, 25'b0, 3'(slot)});
  endtask

  task automatic expect_tb(input string name, input logic [31:0] expected);
    bit got = 0;
    logic [31:0] message = '0;
    for (int i = 0; i < 100 && !got; i++) begin
      @(posedge clk);
      if (tb_out_q.size() > 0) begin
        message = tb_out_q.pop_front();
        got = 1;
      end
    end
    if (got && message != expected) $display("  got %h, expected %h", message, expected);
    check(name, got && message == expected);
  endtask

  task automatic wait_job(output bit started);
    started = 0;
    for (int i = 0; i < 200 && !started; i++) begin
      @(posedge clk);
      if (job_start) started = 1;
    end
  endtask

  task automatic expect_job(input string name, input logic [1:0] mode, input bit parity, input bit hist_valid,
                            input int f0, input int f1, input int f2, input int buffer, input int f0_seq);
    bit started;
    bit ok;
    wait_job(started);
    @(posedge clk);
    ok = started && job_mode == mode && job_parity == parity && job_hist_valid == hist_valid
         && job_f0_base == 24'(f0 * SLOT_WORDS) && job_f1_base == 24'(f1 * SLOT_WORDS)
         && job_f2_base == 24'(f2 * SLOT_WORDS) && job_buf_base == 24'(buffer * SLOT_WORDS)
         && job_hist_base == 24'(HIST_BASE + (parity ? HIST_PLANE_WORDS : 0))
         && job_di_mode == cfg_di_mode && job_weights == cfg_di_weights && job_coring == cfg_di_coring
         && job_gain == cfg_di_gain && job_vtap == cfg_di_vtap && job_edge == cfg_di_edge
         && dut.job_f0_seq == 16'(f0_seq)
         && dut.slot_state[f0] == HELD;
    if (mode == FULL) ok = ok && dut.slot_state[f1] == HELD && dut.slot_state[f2] == HELD
                          && dut.job_f1_seq == 16'(f0_seq - 1) && dut.job_f2_seq == 16'(f0_seq - 2);
    if (!ok)
      $display("  started %0d mode %0d parity %0d hist %0d f0 %0d f1 %0d f2 %0d buf %0d seq %0d",
               started, job_mode, job_parity, job_hist_valid, job_f0_base / SLOT_WORDS,
               job_f1_base / SLOT_WORDS, job_f2_base / SLOT_WORDS, job_buf_base / SLOT_WORDS, dut.job_f0_seq);
    check(name, ok);
  endtask

  task automatic finish_job(input int buffer, input bit hist_written);
    @(posedge clk);
    if (hist_written) begin
      job_hist_written <= 1'b1;
      @(posedge clk);
      job_hist_written <= 1'b0;
      repeat (3) @(posedge clk);
    end
    job_done <= 1'b1;
    @(posedge clk);
    job_done <= 1'b0;
    expect_tb($sformatf("triple buffer DONE %0d after the job", buffer), tb_done(buffer));
    expect_tb("REQUEST after DONE", REQUEST);
  endtask

  task automatic quiet(input int clocks);
    repeat (clocks) @(posedge clk);
  endtask

  function automatic bit all_slots_not(input logic [1:0] state);
    for (int i = 0; i < 8; i++) if (dut.slot_state[i] == state) return 0;
    return 1;
  endfunction

  task automatic close_tb_out();
    @(posedge clk);
    tb_out_w_open  <= 1'b0;
    tb_out_wr_full <= 1'b1;
  endtask

  // The far reset pulses in the first clock the FIFO is open again
  task automatic reopen_tb_out();
    @(posedge clk);
    tb_out_w_open      <= 1'b1;
    tb_out_wr_full     <= 1'b0;
    tb_out_w_far_reset <= 1'b1;
    @(posedge clk);
    tb_out_w_far_reset <= 1'b0;
  endtask

  task automatic pulse_ring_in_far_reset();
    @(posedge clk);
    ring_in_r_far_reset <= 1'b1;
    @(posedge clk);
    ring_in_r_far_reset <= 1'b0;
  endtask

  // The writer's slot follows the GRANTs, as in the field writer
  int writer_slot = 0;

  task automatic deliver(input string name, input int seq, input bit parity, input bit ok = 1,
                         input bit restart = 0);
    logic [31:0] message;
    bit got;
    send_ring(done_msg(writer_slot, seq, parity, 0, ok, restart));
    wait_ring_out(message, got);
    if (!got || message[31:3] != {4'h3, 25'b0}) begin
      $display("  no GRANT after field %0d", seq);
      check(name, 0);
    end else begin
      writer_slot = int'(message[2:0]);
    end
  endtask

  task automatic expect_mode(input string name, input logic [1:0] mode, input int f0_seq);
    bit started;
    wait_job(started);
    @(posedge clk);
    if (!started || job_mode != mode || dut.job_f0_seq != 16'(f0_seq))
      $display("  started %0d mode %0d seq %0d", started, job_mode, dut.job_f0_seq);
    check(name, started && job_mode == mode && dut.job_f0_seq == 16'(f0_seq));
  endtask

  task automatic finish_quietly();
    @(posedge clk);
    job_done <= 1'b1;
    @(posedge clk);
    job_done <= 1'b0;
    repeat (10) @(posedge clk);
    tb_out_q.delete();
  endtask

  // SCENARIOS
  initial begin
    bit started;
    logic [31:0] message;
    bit got;
    int clocks;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // Start-up: the owner FIFO opens with a far reset in its first open clock
    quiet(20);
    check("no REQUEST while the owner FIFO is closed", tb_out_q.size() == 0);
    reopen_tb_out();
    expect_tb("REQUEST after reset", REQUEST);
    quiet(20);
    check("one REQUEST for reset and far reset together", tb_out_q.size() == 0);
    tb_out_q.delete();
    check("no GRANT unasked", ring_out_q.size() == 0 && !cap_hold && status == 4'b0000);

    // Ring grants and the first jobs
    send_ring(NEED);
    expect_grant("NEED takes the lowest free slot", 0);
    send_ring(done_msg(0, 10, 0));
    expect_grant("DONE answered with the next free slot", 1);
    send_tb_grant(2);
    wait_job(started);
    check("no job while CONTROL bit 0 is clear", !started && dut.slot_state[0] == READY);

    cfg_control <= 1'b1;
    expect_job("single field gives an intra job", INTRA, 0, 0, 0, 0, 0, 2, 10);
    check("job running in status", status[3]);
    finish_job(2, 0);
    check("held slot returns to READY", dut.slot_state[0] == READY && !status[3]);
    check("LAST_JOB after the intra job", last_job == {16'd10, 8'b0, INTRA, 1'b0, 1'b0, 2'b0, 2'd2});

    send_ring(done_msg(1, 11, 1));
    expect_grant("grant after field 11", 2);
    send_tb_grant(0);
    expect_job("F-2 missing gives an intra job", INTRA, 1, 0, 1, 1, 1, 0, 11);
    finish_job(0, 0);

    // Full jobs and history flags
    send_ring(done_msg(2, 12, 0));
    expect_grant("grant after field 12", 3);
    send_tb_grant(1);
    expect_job("three fields give a full job, history invalid", FULL, 0, 0, 2, 1, 0, 1, 12);
    finish_job(1, 1);
    check("history flag of parity 0 set", status[2:1] == 2'b01);

    send_ring(done_msg(3, 13, 1));
    expect_grant("grant after field 13", 4);
    send_tb_grant(2);
    expect_job("full job of parity 1 reads no history", FULL, 1, 0, 3, 2, 1, 2, 13);
    finish_job(2, 1);
    check("both history flags set", status[2:1] == 2'b11);

    send_ring(done_msg(4, 14, 0));
    expect_grant("grant after field 14", 5);
    send_tb_grant(0);
    expect_job("full job of parity 0 reads valid history", FULL, 0, 1, 4, 3, 2, 0, 14);
    finish_job(0, 0);
    check("LAST_JOB after the full job", last_job == {16'd14, 8'b0, FULL, 1'b0, 1'b1, 2'b0, 2'd0});

    // Epoch change on restart keeps older fields out of a job
    send_ring(done_msg(5, 15, 1, 0, 1, 1));
    expect_grant("grant after restart field", 6);
    check("restart clears history flags", status[2:1] == 2'b00);
    send_tb_grant(1);
    expect_job("F-1 from before the restart is not paired", INTRA, 1, 0, 5, 5, 5, 1, 15);
    finish_job(1, 0);

    send_ring(done_msg(6, 16, 0));
    expect_grant("last free slot granted", 7);
    send_tb_grant(2);
    expect_job("F-2 from before the restart is not paired", INTRA, 0, 0, 6, 6, 6, 2, 16);
    finish_job(2, 0);

    // Ring full: the oldest READY field is dropped
    send_ring(done_msg(7, 17, 1));
    expect_grant("no free slot, oldest READY granted", 0);
    check("dropped slot is WRITER", dut.slot_state[0] == WRITER);
    send_tb_grant(0);
    expect_job("full job inside the new epoch", FULL, 1, 0, 7, 6, 5, 0, 17);
    finish_job(0, 0);

    // NEED returns the writer's slot first
    send_ring(NEED);
    expect_grant("NEED frees the WRITER slot and grants it again", 0);

    // DONE without ok frees the slot and starts no job
    send_tb_grant(1);
    send_ring(done_msg(0, 18, 0, 0, 0, 0));
    expect_grant("failed field frees its slot", 0);
    wait_job(started);
    check("no job without a new READY field", !started);

    // Malformed message is dropped
    send_ring(32'h2000_0008);
    quiet(30);
    check("message with reserved bits set is not answered", ring_out_q.size() == 0);

    // Progressive field gives a bypass job
    send_ring(done_msg(0, 19, 0, 1));
    expect_grant("grant after the progressive frame", 1);
    expect_job("progressive frame gives a bypass job", BYPASS, 0, 0, 0, 0, 0, 1, 19);
    finish_job(1, 0);

    // Abandoned job
    send_ring(done_msg(1, 20, 0));
    expect_grant("grant after field 20", 2);
    send_tb_grant(2);
    expect_job("progressive F-1 is not paired", INTRA, 0, 0, 1, 1, 1, 2, 20);
    quiet(5);
    port_open[1] <= 1'b0;
    quiet(2);
    port_open[1] <= 1'b1;
    for (int i = 0; i < 20 && !job_abort; i++) @(posedge clk);
    check("port closed during the job aborts it", job_abort);
    expect_tb("REQUEST after the abandoned job", REQUEST);
    check("abort frees READY and HELD slots", all_slots_not(READY) && all_slots_not(HELD) && !status[3]);
    check("no DONE for the abandoned job", tb_out_q.size() == 0);

    // Triple buffer port reopens while no buffer is held
    @(posedge clk);
    tb_out_w_far_reset <= 1'b1;
    @(posedge clk);
    tb_out_w_far_reset <= 1'b0;
    expect_tb("REQUEST again after a far reset", REQUEST);

    // Ring port reopen frees READY fields
    send_ring(done_msg(2, 21, 1));
    expect_grant("grant after field 21", 0);
    quiet(3);
    check("field 21 READY", dut.slot_state[2] == READY);
    @(posedge clk);
    ring_in_r_far_reset <= 1'b1;
    @(posedge clk);
    ring_in_r_far_reset <= 1'b0;
    quiet(5);
    check("far reset frees READY fields", dut.slot_state[2] == FREE);
    send_tb_grant(0);
    wait_job(started);
    check("no job from a freed field", !started);

    // Input loss
    capture_running = 0;
    clocks = 0;
    while (!cap_hold && clocks < 400) begin
      @(posedge clk);
      clocks++;
    end
    check($sformatf("loss declared after %0d clocks", clocks),
          cap_hold && input_lost && clocks >= LOSS_CYCLES - 16 && clocks <= LOSS_CYCLES + 8);
    quiet(3);
    check("loss status and event", status[0] && losses_seen == 1);

    // Interrupted return restarts the count
    capture_running = 1;
    quiet(100);
    capture_running = 0;
    quiet(60);
    check("hold kept through an interrupted return", cap_hold);
    capture_running = 1;
    clocks = 0;
    while (cap_hold && clocks < 1000) begin
      @(posedge clk);
      clocks++;
    end
    check($sformatf("hold released %0d clocks after the return", clocks),
          !cap_hold && !input_lost && clocks >= RETURN_CYCLES && clocks <= RETURN_CYCLES + 40);

    // A job after the loss uses only fields captured since
    send_ring(done_msg(0, 0, 0, 0, 1, 1));
    expect_grant("grant after the relock field", 1);
    expect_job("first job after relock", INTRA, 0, 0, 0, 0, 0, 0, 0);
    finish_job(0, 0);

    check("event counts", jobs_seen == 10 && abandoned_seen == 1 && starts_seen == 11);

    // ONE-SIDED FAR RESETS
    // Slot 1 is WRITER here, and the REQUEST after the last job has been sent
    writer_slot = 1;
    cfg_control <= 1'b0;
    @(posedge clk);
    tb_in_r_far_reset <= 1'b1;
    @(posedge clk);
    tb_in_r_far_reset <= 1'b0;
    quiet(20);
    check("no REQUEST for the far reset of the GRANT FIFO", tb_out_q.size() == 0);
    send_tb_grant(1);

    deliver("field 1 stored", 1, 1);
    quiet(5);
    @(posedge clk);
    ring_out_w_far_reset <= 1'b1;
    @(posedge clk);
    ring_out_w_far_reset <= 1'b0;
    quiet(10);
    check("far reset of the GRANT FIFO leaves READY fields", dut.slot_state[1] == READY);

    // A DONE at the head in the reopen clock is stored after the reaction
    @(posedge clk);
    ring_in_q.push_back(done_msg(writer_slot, 2, 0));
    @(posedge clk);
    ring_in_r_far_reset <= 1'b1;
    @(posedge clk);
    ring_in_r_far_reset <= 1'b0;
    quiet(30);
    check("reaction to the reopen comes before the next message",
          dut.slot_state[1] == FREE && dut.slot_state[writer_slot] == READY);
    wait_ring_out(message, got);
    writer_slot = int'(message[2:0]);

    // GRANT FIFO CLOSED OR FULL
    ring_out_w_open  <= 1'b0;
    ring_out_wr_full <= 1'b1;
    send_ring(NEED);
    quiet(40);
    check("NEED waits while the GRANT FIFO is closed", ring_in_q.size() == 1 && ring_out_q.size() == 0);
    ring_out_w_open <= 1'b1;
    quiet(40);
    check("NEED waits while the GRANT FIFO is full", ring_in_q.size() == 1 && ring_out_q.size() == 0);
    ring_out_wr_full <= 1'b0;
    wait_ring_out(message, got);
    check("NEED answered once the GRANT FIFO has room", got && message[31:3] == {4'h3, 25'b0});
    writer_slot = int'(message[2:0]);

    // TRIPLE-BUFFER DONE AND REQUEST
    // The job ends while the owner FIFO is closed, which then reopens with a far reset
    deliver("field 3 stored", 3, 1);
    cfg_control <= 1'b1;
    expect_mode("job on field 3", INTRA, 3);
    close_tb_out();
    finish_quietly();
    check("DONE waits while the owner FIFO is closed", dut.tb_done_pending && tb_out_q.size() == 0);
    reopen_tb_out();
    expect_tb("DONE after the reopen", tb_done(1));
    expect_tb("REQUEST follows the DONE", REQUEST);
    quiet(20);
    check("single REQUEST after a far reset while the DONE waited", tb_out_q.size() == 0);
    tb_out_q.delete();

    send_tb_grant(2);
    deliver("field 4 stored", 4, 0);
    expect_mode("job on field 4", FULL, 4);
    finish_job(2, 0);

    // LAST F0 AT JOB START
    // The job is abandoned with the owner FIFO closed, so its REQUEST meets the far reset
    send_tb_grant(0);
    deliver("field 5 stored", 5, 1);
    expect_mode("job on field 5", FULL, 5);
    check("last F0 recorded at job start", dut.last_valid && dut.last_f0_ord == dut.f0_ord);
    close_tb_out();
    port_open[2] <= 1'b0;
    quiet(2);
    port_open[2] <= 1'b1;
    for (int i = 0; i < 20 && !job_abort; i++) @(posedge clk);
    check("job on field 5 abandoned", job_abort);
    quiet(10);
    check("REQUEST pending while the owner FIFO is closed", dut.tb_req_pending && tb_out_q.size() == 0);
    reopen_tb_out();
    expect_tb("REQUEST after the reopen", REQUEST);
    quiet(20);
    check("one REQUEST for an abandoned job and a far reset", tb_out_q.size() == 0);
    tb_out_q.delete();
    send_tb_grant(1);
    wait_job(started);
    check("abandoned F0 is not taken again", !started);

    // PAIRING RULES
    // Three fields stored, then an epoch advance before the job
    cfg_control <= 1'b0;
    deliver("field 10 stored", 10, 0);
    deliver("field 11 stored", 11, 1);
    deliver("field 12 stored", 12, 0);
    deliver("failed field with restart", 0, 1, 0, 1);
    cfg_control <= 1'b1;
    expect_mode("F0 from an earlier epoch gives an intra job", INTRA, 12);
    finish_quietly();

    // seq adjacent but ord not
    cfg_control <= 1'b0;
    pulse_ring_in_far_reset();
    quiet(5);
    send_tb_grant(2);
    deliver("field 20 stored", 20, 0);
    deliver("field 21 stored", 21, 1);
    deliver("stray field stored", 90, 0);
    deliver("field 22 stored", 22, 0);
    cfg_control <= 1'b1;
    expect_mode("F-1 and F-2 with the right seq but the wrong ord give an intra job", INTRA, 22);
    finish_quietly();

    // A failed DONE moves the epoch
    cfg_control <= 1'b0;
    pulse_ring_in_far_reset();
    quiet(5);
    send_tb_grant(0);
    deliver("field 30 stored", 30, 0);
    deliver("field 31 stored", 31, 1);
    deliver("failed field", 77, 0, 0);
    deliver("field 32 stored", 32, 0);
    cfg_control <= 1'b1;
    expect_mode("failed DONE between fields moves the epoch", INTRA, 32);
    finish_quietly();

    // 256 epoch advances between the references and F0
    cfg_control <= 1'b0;
    pulse_ring_in_far_reset();
    quiet(5);
    send_tb_grant(1);
    deliver("field 40 stored", 40, 0);
    deliver("field 41 stored", 41, 1);
    for (int i = 0; i < 255; i++) deliver("failed restart field", 0, 0, 0, 1);
    deliver("field 42 stored", 42, 0, 1, 1);
    cfg_control <= 1'b1;
    expect_mode("references 256 epochs old give an intra job", INTRA, 42);
    finish_quietly();

    check("no triple-buffer GRANT while a buffer was held", grants_while_held == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
