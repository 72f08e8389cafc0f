// Testbench of the field ring and triple-buffer ownership across real message FIFOs and domain resets.
`timescale 1ns / 1ps

module tb_ownership;

  localparam int H_ACTIVE    = 64;
  localparam int V_ACTIVE    = 16;
  localparam int WORDS       = H_ACTIVE / 2;
  localparam int LINE_STRIDE = 32;
  localparam int SLOT_WORDS  = V_ACTIVE * LINE_STRIDE;
  localparam int FIELD_LINES = V_ACTIVE / 2;
  localparam int JOB_CLOCKS  = 100;    // core clocks from job start to done
  localparam int FRAME_CLOCKS = 300;   // output clocks between frame starts

  localparam logic [1:0] FULL = 2'd1, INTRA = 2'd2;

  // CLOCKS
  logic cap_clk = 1'b0, mem_clk = 1'b0, core_clk = 1'b0, out_clk = 1'b0;

  always #6.734 cap_clk = ~cap_clk;
  always #3.704 mem_clk = ~mem_clk;
  always #9.259 core_clk = ~core_clk;
  initial begin
    #2.1;
    forever #6.734 out_clk = ~out_clk;
  end

  // RESETS
  logic arst_n      = 1'b0;
  logic cap_soft_n  = 1'b1;
  logic mem_soft_n  = 1'b1;
  logic core_soft_n = 1'b1;
  logic out_soft_n  = 1'b1;
  bit   hold_to_capture = 1;   // loss hold resets capture, as in the subsystem
  logic cap_hold;
  logic cap_rst_n, mem_rst_n, core_rst_n, out_rst_n;
  logic cap_por_n, mem_por_n, core_por_n, out_por_n;

  vpu_reset_sync u_cap_por  (.clk(cap_clk),  .arst_n(arst_n), .rst_n(cap_por_n));
  vpu_reset_sync u_mem_por  (.clk(mem_clk),  .arst_n(arst_n), .rst_n(mem_por_n));
  vpu_reset_sync u_core_por (.clk(core_clk), .arst_n(arst_n), .rst_n(core_por_n));
  vpu_reset_sync u_out_por  (.clk(out_clk),  .arst_n(arst_n), .rst_n(out_por_n));
  vpu_reset_sync u_cap_rst  (.clk(cap_clk),  .arst_n(arst_n && cap_soft_n && !(cap_hold && hold_to_capture)),
                             .rst_n(cap_rst_n));
  vpu_reset_sync u_mem_rst  (.clk(mem_clk),  .arst_n(arst_n && mem_soft_n),  .rst_n(mem_rst_n));
  vpu_reset_sync u_core_rst (.clk(core_clk), .arst_n(arst_n && core_soft_n), .rst_n(core_rst_n));
  vpu_reset_sync u_out_rst  (.clk(out_clk),  .arst_n(arst_n && out_soft_n),  .rst_n(out_rst_n));

  // CAPTURE FIFO
  logic        cap_wr_en = 1'b0;
  logic [33:0] cap_wr_data = '0;
  logic        cap_full, cap_w_open;
  logic        capq_rd_en, capq_empty, capq_r_open, capq_r_far_reset;
  logic [33:0] capq_rd_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  cap_wr_count, capq_rd_count;
  logic        cap_w_far_reset;
  logic [2:0]  up_wr_count, up_rd_count, dn_wr_count, dn_rd_count;
  logic [2:0]  tbu_wr_count, tbu_rd_count, tbd_wr_count, tbd_rd_count;
  /* verilator lint_on UNUSEDSIGNAL */

  vpu_dcfifo #(.WIDTH(34), .DEPTH(512), .USE_RAM(1)) u_cap_fifo (
    .wclk(cap_clk), .w_por_n(cap_por_n), .wrst_n(cap_rst_n), .w_hold(1'b0), .wr_en(cap_wr_en), .wr_data(cap_wr_data),
    .wr_full(cap_full), .wr_count(cap_wr_count), .w_open(cap_w_open), .w_far_reset(cap_w_far_reset),
    .rclk(mem_clk), .r_por_n(mem_por_n), .rrst_n(mem_rst_n), .r_hold(1'b0), .rd_en(capq_rd_en), .rd_data(capq_rd_data),
    .rd_empty(capq_empty), .rd_count(capq_rd_count), .r_open(capq_r_open), .r_far_reset(capq_r_far_reset));

  // RING MESSAGE FIFOS
  logic        up_wr_en, up_full, up_w_open, up_w_far_reset;
  logic        up_rd_en, up_empty, up_r_open, up_r_far_reset;
  logic [31:0] up_wr_data, up_rd_data;
  logic        dn_wr_en, dn_full, dn_w_open, dn_w_far_reset;
  logic        dn_rd_en, dn_empty, dn_r_open, dn_r_far_reset;
  logic [31:0] dn_wr_data, dn_rd_data;

  vpu_dcfifo #(.WIDTH(32), .DEPTH(4), .USE_RAM(0)) u_ring_up (
    .wclk(mem_clk), .w_por_n(mem_por_n), .wrst_n(mem_rst_n), .w_hold(1'b0), .wr_en(up_wr_en), .wr_data(up_wr_data),
    .wr_full(up_full), .wr_count(up_wr_count), .w_open(up_w_open), .w_far_reset(up_w_far_reset),
    .rclk(core_clk), .r_por_n(core_por_n), .rrst_n(core_rst_n), .r_hold(1'b0), .rd_en(up_rd_en), .rd_data(up_rd_data),
    .rd_empty(up_empty), .rd_count(up_rd_count), .r_open(up_r_open), .r_far_reset(up_r_far_reset));

  vpu_dcfifo #(.WIDTH(32), .DEPTH(4), .USE_RAM(0)) u_ring_dn (
    .wclk(core_clk), .w_por_n(core_por_n), .wrst_n(core_rst_n), .w_hold(1'b0), .wr_en(dn_wr_en), .wr_data(dn_wr_data),
    .wr_full(dn_full), .wr_count(dn_wr_count), .w_open(dn_w_open), .w_far_reset(dn_w_far_reset),
    .rclk(mem_clk), .r_por_n(mem_por_n), .rrst_n(mem_rst_n), .r_hold(1'b0), .rd_en(dn_rd_en), .rd_data(dn_rd_data),
    .rd_empty(dn_empty), .rd_count(dn_rd_count), .r_open(dn_r_open), .r_far_reset(dn_r_far_reset));

  // TRIPLE-BUFFER MESSAGE FIFOS
  logic        tbu_wr_en, tbu_full, tbu_w_open, tbu_w_far_reset;
  logic        tbu_rd_en, tbu_empty, tbu_r_open, tbu_r_far_reset;
  logic [31:0] tbu_wr_data, tbu_rd_data;
  logic        tbd_wr_en, tbd_full, tbd_w_open, tbd_w_far_reset;
  logic        tbd_rd_en, tbd_empty, tbd_r_open, tbd_r_far_reset;
  logic [31:0] tbd_wr_data, tbd_rd_data;

  vpu_dcfifo #(.WIDTH(32), .DEPTH(4), .USE_RAM(0)) u_tb_up (
    .wclk(core_clk), .w_por_n(core_por_n), .wrst_n(core_rst_n), .w_hold(1'b0), .wr_en(tbu_wr_en), .wr_data(tbu_wr_data),
    .wr_full(tbu_full), .wr_count(tbu_wr_count), .w_open(tbu_w_open), .w_far_reset(tbu_w_far_reset),
    .rclk(out_clk), .r_por_n(out_por_n), .rrst_n(out_rst_n), .r_hold(1'b0), .rd_en(tbu_rd_en), .rd_data(tbu_rd_data),
    .rd_empty(tbu_empty), .rd_count(tbu_rd_count), .r_open(tbu_r_open), .r_far_reset(tbu_r_far_reset));

  vpu_dcfifo #(.WIDTH(32), .DEPTH(4), .USE_RAM(0)) u_tb_dn (
    .wclk(out_clk), .w_por_n(out_por_n), .wrst_n(out_rst_n), .w_hold(1'b0), .wr_en(tbd_wr_en), .wr_data(tbd_wr_data),
    .wr_full(tbd_full), .wr_count(tbd_wr_count), .w_open(tbd_w_open), .w_far_reset(tbd_w_far_reset),
    .rclk(core_clk), .r_por_n(core_por_n), .rrst_n(core_rst_n), .r_hold(1'b0), .rd_en(tbd_rd_en), .rd_data(tbd_rd_data),
    .rd_empty(tbd_empty), .rd_count(tbd_rd_count), .r_open(tbd_r_open), .r_far_reset(tbd_r_far_reset));

  // FIELD WRITER
  logic        cmd_valid, cmd_write, wr_valid;
  logic        cmd_ready = 1'b0, wr_ready = 1'b0, wr_ack = 1'b0;
  logic [23:0] cmd_addr;
  logic [8:0]  cmd_len;
  logic [31:0] wr_data;
  logic        fw_port_open = 1'b0;
  logic        ev_fw_fields, ev_fw_dropped;

  field_writer #(.H_ACTIVE(H_ACTIVE), .V_ACTIVE(V_ACTIVE)) u_writer (
    .clk(mem_clk), .rst_n(mem_rst_n),
    .rd_en(capq_rd_en), .rd_data(capq_rd_data), .rd_empty(capq_empty), .r_open(capq_r_open),
    .r_far_reset(capq_r_far_reset),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len, .wr_valid, .wr_ready, .wr_data,
    .port_open(fw_port_open), .far_reset(1'b0), .wr_ack,
    .msg_out_wr_en(up_wr_en), .msg_out_wr_data(up_wr_data), .msg_out_wr_full(up_full),
    .msg_out_w_open(up_w_open), .msg_out_w_far_reset(up_w_far_reset),
    .msg_in_rd_en(dn_rd_en), .msg_in_rd_data(dn_rd_data), .msg_in_rd_empty(dn_empty),
    .msg_in_r_open(dn_r_open), .msg_in_r_far_reset(dn_r_far_reset),
    .ev_fw_fields, .ev_fw_dropped);

  // CORE CONTROL
  logic        presence_toggle = 1'b0;
  logic        job_start, job_parity, job_hist_valid, job_abort;
  logic [1:0]  job_mode;
  logic [23:0] job_f0_base, job_f1_base, job_f2_base, job_hist_base, job_buf_base;
  logic        job_done = 1'b0, job_hist_written = 1'b0;
  logic        core_port_open = 1'b0, core_port_far = 1'b0;
  logic        cfg_control = 1'b1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        input_lost, ev_jobs, ev_jobs_abandoned, ev_loss_events;
  logic [4:0]  core_status;
  logic [31:0] last_job;
  /* verilator lint_on UNUSEDSIGNAL */

  core_ctrl #(.H_ACTIVE(H_ACTIVE), .V_ACTIVE(V_ACTIVE)) u_core (
    .clk(core_clk), .rst_n(core_rst_n), .presence_toggle, .cap_hold, .input_lost,
    .ring_in_rd_en(up_rd_en), .ring_in_rd_data(up_rd_data), .ring_in_rd_empty(up_empty),
    .ring_in_r_open(up_r_open), .ring_in_r_far_reset(up_r_far_reset),
    .ring_out_wr_en(dn_wr_en), .ring_out_wr_data(dn_wr_data), .ring_out_wr_full(dn_full),
    .ring_out_w_open(dn_w_open), .ring_out_w_far_reset(dn_w_far_reset),
    .tb_out_wr_en(tbu_wr_en), .tb_out_wr_data(tbu_wr_data), .tb_out_wr_full(tbu_full),
    .tb_out_w_open(tbu_w_open), .tb_out_w_far_reset(tbu_w_far_reset),
    .tb_in_rd_en(tbd_rd_en), .tb_in_rd_data(tbd_rd_data), .tb_in_rd_empty(tbd_empty),
    .tb_in_r_open(tbd_r_open), .tb_in_r_far_reset(tbd_r_far_reset),
    .job_start, .job_mode, .job_parity, .job_hist_valid, .job_hist_write(), .job_loss(),
    .job_f0_base, .job_f1_base, .job_f2_base,
    .job_hist_base, .job_buf_base, .job_di_mode(), .job_weights(), .job_coring(), .job_gain(),
    .job_vtap(), .job_edge(), .job_abort, .job_done, .job_hist_written,
    .port_far_reset({5{core_port_far}}), .port_open({5{core_port_open}}),
    .cfg_control, .cfg_di_mode(2'd0), .cfg_di_weights(16'h4424), .cfg_di_coring(12'd16),
    .cfg_di_gain(8'd160), .cfg_di_vtap(7'd72), .cfg_di_edge(10'd32), .layer_written(1'b0),
    .status(core_status), .ev_jobs, .ev_jobs_abandoned, .ev_loss_events, .last_job);

  // TRIPLE-BUFFER OWNER
  logic       frame_start = 1'b0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       shown_valid, took_newest, ev_frames_dropped;
  logic [1:0] shown_index;
  /* verilator lint_on UNUSEDSIGNAL */

  output_buffer_owner u_owner (
    .clk(out_clk), .rst_n(out_rst_n), .frame_start,
    .msg_in_pop(tbu_rd_en), .msg_in_data(tbu_rd_data), .msg_in_empty(tbu_empty),
    .msg_out_push(tbd_wr_en), .msg_out_data(tbd_wr_data), .msg_out_full(tbd_full),
    .shown_valid, .shown_index, .took_newest, .ev_dropped(ev_frames_dropped));

  int frame_count = 0;
  always @(posedge out_clk) begin
    frame_count <= (frame_count + 1) % FRAME_CLOCKS;
    frame_start <= (frame_count == FRAME_CLOCKS - 1);
  end

  // PRESENCE DIVIDER
  bit presence_running = 1;
  int presence_count = 0;

  always @(posedge cap_clk)
    if (presence_running) begin
      presence_count <= (presence_count + 1) % 16;
      if (presence_count == 15) presence_toggle <= ~presence_toggle;
    end

  // RESULTS
  int passed = 0;
  int failed = 0;
  int case_errors = 0;

  task automatic error(input string text);
    case_errors++;
    $display("  %t: %s", $realtime, text);
  endtask

  task automatic begin_case(input string name);
    case_errors = 0;
    $display("CASE %s at %t", name, $realtime);
  endtask

  task automatic end_case(input string name);
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, case_errors);
    end
  endtask

  // CAPTURE WORDS
  // A word is held on the FIFO input until an edge takes it, and words
  // queued for a capture domain in reset are lost with it.
  logic [33:0] cap_q [$];

  always @(posedge cap_clk) begin
    if (cap_wr_en && !cap_full) void'(cap_q.pop_front());
    if (!cap_rst_n) cap_q.delete();
    cap_wr_en   <= cap_q.size() > 0 && cap_rst_n;
    cap_wr_data <= cap_q.size() > 0 ? cap_q[0] : '0;
  end

  function automatic logic [31:0] pixel(input int seq, input int line, input int word);
    return {8'hA5, 8'(seq), 8'(line), 8'(word)};
  endfunction

  task automatic queue_field(input int seq, input bit parity, input bit field_error = 0);
    cap_q.push_back({2'b01, 16'(seq), 15'b0, parity});
    for (int line = 0; line < FIELD_LINES; line++)
      for (int word = 0; word < WORDS; word++)
        cap_q.push_back({2'b00, pixel(seq, line, word)});
    cap_q.push_back({2'b10, 12'(FIELD_LINES), 18'b0, 1'b0, field_error});
  endtask

  // SDRAM PORT MODEL
  // Bursts are acknowledged 30 clocks after their data is complete, or held
  // back while ack_hold is set.
  logic [31:0] data_q [$];
  logic [23:0] cmd_addr_q [$];
  int          cmd_len_q [$];
  int          ack_due [$];
  logic [31:0] memory [int];
  int          mem_cycle = 0;
  bit          ack_hold = 0;
  int          words_taken = 0;

  always @(posedge mem_clk) begin
    mem_cycle++;
    wr_ack <= 1'b0;
    fw_port_open <= mem_rst_n;
    if (!mem_rst_n) begin
      data_q.delete();
      cmd_addr_q.delete();
      cmd_len_q.delete();
      ack_due.delete();
      wr_ready  <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      if (wr_valid && wr_ready) begin
        data_q.push_back(wr_data);
        words_taken++;
      end
      if (cmd_valid && cmd_ready && cmd_write) begin
        cmd_addr_q.push_back(cmd_addr);
        cmd_len_q.push_back(int'(cmd_len));
      end
      if (cmd_len_q.size() > 0 && data_q.size() >= cmd_len_q[0]) begin
        int len;
        logic [23:0] addr;
        len  = cmd_len_q.pop_front();
        addr = cmd_addr_q.pop_front();
        for (int i = 0; i < len; i++) memory[int'(addr) + i] = data_q.pop_front();
        ack_due.push_back(mem_cycle + 30);
      end
      if (!ack_hold && ack_due.size() > 0 && ack_due[0] <= mem_cycle) begin
        void'(ack_due.pop_front());
        wr_ack <= 1'b1;
      end
      wr_ready  <= fw_port_open && data_q.size() < 512;
      cmd_ready <= fw_port_open && cmd_len_q.size() < 16;
    end
  end

  // CORE PORTS
  // The deinterlacer and frame writer bridges close with the memory domain
  // and give a far-reset pulse one clock before they open again.
  logic [2:0] mem_up_sync = '0;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      mem_up_sync    <= '0;
      core_port_open <= 1'b0;
      core_port_far  <= 1'b0;
    end else begin
      mem_up_sync    <= {mem_up_sync[1:0], mem_rst_n};
      core_port_far  <= mem_up_sync[2] && !core_port_open && !core_port_far;
      core_port_open <= mem_up_sync[2] && (core_port_open || core_port_far);
    end

  // JOB MODEL
  typedef struct {
    int   f0_seq, f1_seq, f2_seq;
    logic [1:0] mode;
  } job_t;

  job_t jobs [$];
  int   job_generation = 0;

  always @(posedge core_clk) begin
    if (job_abort || !core_rst_n) job_generation++;
    if (job_start) begin
      job_t job;
      job.f0_seq  = int'(u_core.job_f0_seq);
      job.f1_seq  = int'(u_core.job_f1_seq);
      job.f2_seq  = int'(u_core.job_f2_seq);
      job.mode    = job_mode;
      jobs.push_back(job);
      check_job(job);
      job_generation++;
      fork
        automatic int generation = job_generation;
        automatic bit full = (job_mode == FULL);
        begin
          repeat (JOB_CLOCKS) @(posedge core_clk);
          if (generation == job_generation) begin
            job_hist_written <= full;
            job_done <= 1'b1;
            @(posedge core_clk);
            job_hist_written <= 1'b0;
            job_done <= 1'b0;
          end
        end
      join_none
    end
  end

  // MESSAGE LOGS
  // Writer and core messages as sent, and GRANTs as taken, each with its time.
  int writer_needs = 0, writer_grants = 0, writer_dones = 0;
  int core_requests = 0, core_grants = 0, core_dones = 0;
  logic [31:0] done_log [$];
  bit writer_holds = 0, core_holds = 0;
  int double_grants_writer = 0, double_grants_core = 0;
  int manager_blind_takes = 0, owner_blind_takes = 0;

  always @(posedge mem_clk) begin
    if (!mem_rst_n) writer_holds = 0;
    if (up_wr_en && !up_full && up_w_open) begin
      if (up_wr_data[31:28] == 4'h1) writer_needs++;
      if (up_wr_data[31:28] == 4'h2) begin
        writer_dones++;
        done_log.push_back(up_wr_data);
        writer_holds = 0;
      end
    end
    if (dn_rd_en && !dn_empty && dn_r_open && dn_rd_data[31:28] == 4'h3) begin
      writer_grants++;
      if (writer_holds) begin
        double_grants_writer++;
        error($sformatf("GRANT of slot %0d reached the writer while it holds a slot", dn_rd_data[2:0]));
      end
      writer_holds = 1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n || job_abort) core_holds = 0;
    if (tbu_wr_en && !tbu_full && tbu_w_open) begin
      if (tbu_wr_data[31:28] == 4'h4) core_requests++;
      if (tbu_wr_data[31:28] == 4'h5) begin
        core_dones++;
        core_holds = 0;
      end
    end
    if (tbd_rd_en && !tbd_empty && tbd_r_open && tbd_rd_data[31:28] == 4'h6) begin
      core_grants++;
      if (core_holds) begin
        double_grants_core++;
        error($sformatf("GRANT of buffer %0d reached the core while it holds a buffer", tbd_rd_data[1:0]));
      end
      core_holds = 1;
    end
    // The manager must not take NEED or DONE unless its GRANT can be sent
    if (up_rd_en && !up_empty && up_r_open && !(dn_w_open && !dn_full)) begin
      manager_blind_takes++;
      error($sformatf("manager took %h while its GRANT FIFO was closed or full", up_rd_data));
    end
  end

  always @(posedge out_clk)
    if (tbu_rd_en && !tbu_empty && tbu_r_open && tbu_rd_data[31:28] == 4'h4 && !(tbd_w_open && !tbd_full)) begin
      owner_blind_takes++;
      error("owner took REQUEST while its GRANT FIFO was closed or full");
    end

  // RING SHADOW
  // The fields the manager has taken, with ord and epoch kept by the
  // specification's rules, to judge every job against.
  int  shadow_seq [8];
  int  shadow_ord [8];
  int  shadow_epoch [8];
  bit  shadow_valid [8];
  int  shadow_ord_count = 0;
  int  shadow_epoch_now = 0;
  bit  core_in_reset = 1;
  int  job_field_errors = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 8; i++) shadow_valid[i] = 0;
      shadow_ord_count = 0;
      if (!core_in_reset) shadow_epoch_now++;
      core_in_reset = 1;
    end else begin
      core_in_reset = 0;
      if (u_core.u_loss.loss_event || up_r_far_reset) shadow_epoch_now++;
      if (up_rd_en && !up_empty && up_r_open && up_rd_data[31:28] == 4'h2 && up_rd_data[7:3] == '0) begin
        int slot;
        slot = int'(up_rd_data[2:0]);
        if (up_rd_data[27] || !up_rd_data[26]) shadow_epoch_now++;
        if (up_rd_data[26]) begin
          shadow_seq[slot]   = int'(up_rd_data[23:8]);
          shadow_ord[slot]   = shadow_ord_count;
          shadow_epoch[slot] = shadow_epoch_now;
          shadow_valid[slot] = 1;
          shadow_ord_count   = (shadow_ord_count + 1) % 65536;
        end else begin
          shadow_valid[slot] = 0;
        end
      end
    end
  end

  function automatic int slot_of(input logic [23:0] base);
    return int'(base) / SLOT_WORDS;
  endfunction

  function automatic int slot_data_errors(input int slot, input int seq);
    int errors = 0;
    for (int line = 0; line < FIELD_LINES; line++)
      for (int word = 0; word < WORDS; word++) begin
        int address = slot * SLOT_WORDS + line * LINE_STRIDE + word;
        if (!memory.exists(address) || memory[address] != pixel(seq, line, word)) errors++;
      end
    return errors;
  endfunction

  task automatic check_job(input job_t job);
    int f0, f1, f2;
    f0 = slot_of(job_f0_base);
    f1 = slot_of(job_f1_base);
    f2 = slot_of(job_f2_base);
    if (!shadow_valid[f0] || shadow_seq[f0] != job.f0_seq) begin
      job_field_errors++;
      $display("  %t: job F0 seq %0d in slot %0d, which holds no such field", $realtime, job.f0_seq, f0);
    end else if (slot_data_errors(f0, job.f0_seq) != 0) begin
      job_field_errors++;
      $display("  %t: slot %0d of F0 seq %0d holds %0d wrong words", $realtime, f0, job.f0_seq,
               slot_data_errors(f0, job.f0_seq));
    end
    if (job.mode == FULL) begin
      bit ok;
      ok = shadow_valid[f1] && shadow_valid[f2]
           && shadow_seq[f1] == (job.f0_seq + 65535) % 65536 && shadow_seq[f2] == (job.f0_seq + 65534) % 65536
           && shadow_ord[f1] == (shadow_ord[f0] + 65535) % 65536 && shadow_ord[f2] == (shadow_ord[f0] + 65534) % 65536
           && shadow_epoch[f0] == shadow_epoch_now && shadow_epoch[f1] == shadow_epoch_now
           && shadow_epoch[f2] == shadow_epoch_now
           && slot_data_errors(f1, shadow_seq[f1]) == 0 && slot_data_errors(f2, shadow_seq[f2]) == 0;
      if (!ok) begin
        job_field_errors++;
        $display("  %t: full job F0 seq %0d ord %0d epoch %0d, F-1 seq %0d ord %0d epoch %0d, F-2 seq %0d ord %0d epoch %0d, current epoch %0d",
                 $realtime, job.f0_seq, shadow_ord[f0], shadow_epoch[f0], shadow_seq[f1], shadow_ord[f1],
                 shadow_epoch[f1], shadow_seq[f2], shadow_ord[f2], shadow_epoch[f2], shadow_epoch_now);
      end
    end
  endtask

  // WAITS
  task automatic settle(input int microseconds);
    repeat (microseconds) #1us;
  endtask

  // Sends one field and waits until the manager could have started its job
  task automatic field(input int seq, input bit parity, input bit field_error = 0);
    int dones;
    dones = writer_dones;
    queue_field(seq, parity, field_error);
    for (int i = 0; i < 400 && writer_dones == dones; i++) #100ns;
    if (writer_dones == dones) error($sformatf("no DONE for field seq %0d", seq));
    settle(3);
  endtask

  function automatic int find_job(input int f0_seq, input int after);
    for (int i = after; i < jobs.size(); i++)
      if (jobs[i].f0_seq == f0_seq) return i;
    return -1;
  endfunction

  task automatic expect_mode(input int f0_seq, input int after, input logic [1:0] mode);
    int index;
    index = find_job(f0_seq, after);
    if (index < 0) error($sformatf("no job for F0 seq %0d", f0_seq));
    else if (jobs[index].mode != mode)
      error($sformatf("job for F0 seq %0d has mode %0d with F-1 seq %0d and F-2 seq %0d, expected mode %0d",
                      f0_seq, jobs[index].mode, jobs[index].f1_seq, jobs[index].f2_seq, mode));
  endtask

  function automatic logic [31:0] last_done(input int seq);
    for (int i = done_log.size() - 1; i >= 0; i--)
      if (int'(done_log[i][23:8]) == seq) return done_log[i];
    return '0;
  endfunction

  task automatic capture_reset();
    cap_soft_n = 1'b0;
    settle(1);
    cap_soft_n = 1'b1;
    settle(2);
  endtask

  // Counts NEEDs and REQUESTs from now until the next GRANT of each kind
  int needs_mark, grants_mark, requests_mark, core_grants_mark;

  task automatic mark_messages();
    needs_mark       = writer_needs;
    grants_mark      = writer_grants;
    requests_mark    = core_requests;
    core_grants_mark = core_grants;
  endtask

  task automatic expect_one_need(input string after);
    for (int i = 0; i < 200 && writer_grants == grants_mark; i++) #100ns;
    if (writer_grants == grants_mark) error($sformatf("no GRANT reached the writer after %s", after));
    else if (writer_needs - needs_mark != 1)
      error($sformatf("writer sent %0d NEEDs after %s before its GRANT", writer_needs - needs_mark, after));
  endtask

  task automatic expect_one_request(input string after);
    for (int i = 0; i < 200 && core_grants == core_grants_mark; i++) #100ns;
    if (core_grants == core_grants_mark) error($sformatf("no GRANT reached the core after %s", after));
    else if (core_requests - requests_mark != 1)
      error($sformatf("core sent %0d REQUESTs after %s before its GRANT", core_requests - requests_mark, after));
  endtask

  // CASES
  int seq_next = 0;
  int job_mark;

  initial begin
    $timeformat(-6, 3, " us", 0);
    mark_messages();
    repeat (4) @(posedge core_clk);
    arst_n = 1'b1;

    begin_case("power_up_single_need_and_request");
    expect_one_need("power-up");
    expect_one_request("power-up");
    settle(3);
    end_case("power_up_single_need_and_request");

    begin_case("steady_full_jobs");
    job_mark = jobs.size();
    for (int n = 0; n < 6; n++) field(n, bit'(n % 2));
    for (int n = 2; n < 6; n++) expect_mode(n, job_mark, FULL);
    if (job_field_errors != 0) error($sformatf("%0d jobs on wrong fields", job_field_errors));
    end_case("steady_full_jobs");

    // ring_restart_at_done: the writer holds a finished field across a capture reset
    begin_case("restart_latched_at_start");
    capture_reset();
    done_log.delete();
    ack_hold = 1;
    queue_field(0, 1'b0);
    settle(8);
    if (done_log.size() != 0) error("writer sent DONE before its bursts were acknowledged");
    capture_reset();
    ack_hold = 0;
    settle(3);
    if (last_done(0) == '0) error("no DONE for the field held across the capture reset");
    else if (!last_done(0)[26]) error("field held across the capture reset was sent without ok");
    job_mark = jobs.size();
    done_log.delete();
    field(0, 1'b0, 1'b1);
    field(1, 1'b1);
    field(2, 1'b0);
    if (last_done(0) == '0 || !last_done(0)[27]) error("first field of the new capture run sent without restart");
    if (last_done(1)[27]) error("second field of the new capture run sent with restart");
    expect_mode(2, job_mark, INTRA);
    end_case("restart_latched_at_start");

    // A field that ended before the closure keeps its own restart flag
    begin_case("restart_kept_by_ended_field");
    field(3, 1'b1);
    field(4, 1'b0);
    ack_hold = 1;
    queue_field(5, 1'b1);
    settle(8);
    capture_reset();
    ack_hold = 0;
    settle(3);
    if (last_done(5) == '0) error("no DONE for field seq 5");
    else if (last_done(5)[27]) error($sformatf("DONE %h of a field that ended before the capture reset carries restart",
                                               last_done(5)));
    end_case("restart_kept_by_ended_field");

    // ring_need_both: the core is reset while the writer waits for its GRANT
    begin_case("writer_answers_own_far_reset");
    field(0, 1'b0);
    field(1, 1'b1);
    queue_field(2, 1'b0);
    wait (up_wr_en && up_wr_data[31:28] == 4'h2);
    @(negedge mem_clk);
    core_soft_n = 1'b0;
    mark_messages();
    settle(1);
    core_soft_n = 1'b1;
    expect_one_need("a core reset");
    for (int n = 3; n < 7; n++) field(n, bit'(n % 2));
    end_case("writer_answers_own_far_reset");

    // tribuf_request_both: the output is reset while the core waits for its GRANT
    begin_case("core_answers_own_far_reset");
    queue_field(7, 1'b1);
    wait (tbu_wr_en && tbu_wr_data[31:28] == 4'h5);
    wait (tbu_wr_en && tbu_wr_data[31:28] == 4'h4);
    @(posedge core_clk);
    #1ns;
    out_soft_n = 1'b0;
    mark_messages();
    settle(1);
    out_soft_n = 1'b1;
    expect_one_request("an output reset");
    for (int n = 8; n < 12; n++) field(n, bit'(n % 2));
    if (!shown_valid) error("owner shows no buffer after the output reset");
    end_case("core_answers_own_far_reset");

    // ring_no_answer_stall: memory resets with the writer idle, at moving offsets
    begin_case("manager_answers_only_into_open_fifo");
    seq_next = 12;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int dones;
      #(attempt * 1.3ns);
      mem_soft_n = 1'b0;
      #(200ns + attempt * 7.1ns);
      mem_soft_n = 1'b1;
      settle(2);
      dones = writer_dones;
      for (int n = 0; n < 3; n++) begin
        field(seq_next, bit'(seq_next % 2));
        seq_next++;
      end
      if (writer_dones == dones) error($sformatf("no field written in three fields after memory reset %0d", attempt));
    end
    end_case("manager_answers_only_into_open_fifo");

    begin_case("single_need_after_memory_and_core_reset");
    mem_soft_n  = 1'b0;
    core_soft_n = 1'b0;
    mark_messages();
    settle(1);
    mem_soft_n  = 1'b1;
    core_soft_n = 1'b1;
    expect_one_need("a memory and core reset");
    end_case("single_need_after_memory_and_core_reset");

    begin_case("single_request_after_core_and_output_reset");
    core_soft_n = 1'b0;
    out_soft_n  = 1'b0;
    mark_messages();
    settle(1);
    core_soft_n = 1'b1;
    out_soft_n  = 1'b1;
    expect_one_request("a core and output reset");
    end_case("single_request_after_core_and_output_reset");

    // A READY field with the right seq but not the right ord must not pair
    begin_case("full_job_needs_adjacent_ord");
    settle(3);
    job_mark = jobs.size();
    field(100, 1'b0);
    field(101, 1'b1);
    field(105, 1'b1);
    field(102, 1'b0);
    expect_mode(102, job_mark, INTRA);
    end_case("full_job_needs_adjacent_ord");

    // Input loss alone advances the epoch, with the capture FIFO left open
    begin_case("full_job_needs_current_epoch");
    hold_to_capture = 0;
    job_mark = jobs.size();
    field(200, 1'b0);
    field(201, 1'b1);
    presence_running = 0;
    settle(5);
    if (!input_lost) error("input loss not declared after the presence toggle stopped");
    presence_running = 1;
    settle(8);
    if (input_lost) error("input loss still declared after the presence toggle returned");
    field(202, 1'b0);
    expect_mode(202, job_mark, INTRA);
    field(203, 1'b1);
    field(204, 1'b0);
    expect_mode(204, job_mark, FULL);
    hold_to_capture = 1;
    end_case("full_job_needs_current_epoch");

    // Every job of the run against the shadow ring
    begin_case("job_fields_match_ring");
    if (job_field_errors != 0) error($sformatf("%0d jobs held the wrong fields", job_field_errors));
    if (double_grants_writer + double_grants_core != 0) error("GRANT while a slot or buffer was held");
    if (owner_blind_takes != 0) error($sformatf("%0d REQUESTs taken without room for the GRANT", owner_blind_takes));
    if (jobs.size() < 20) error($sformatf("only %0d jobs ran", jobs.size()));
    end_case("job_fields_match_ring");

    $display("%0d jobs, %0d NEEDs, %0d DONEs, %0d REQUESTs, %0d triple-buffer DONEs", jobs.size(), writer_needs,
             writer_dones, core_requests, core_dones);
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
