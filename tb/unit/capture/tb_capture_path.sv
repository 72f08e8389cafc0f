// Testbench of the capture path from BT.1120 input to deinterlacer jobs, across real FIFOs and resets.
`timescale 1ns / 1ps

module tb_capture_path;

  localparam int H_ACTIVE    = 64;
  localparam int V_ACTIVE    = 16;
  localparam int H_TOTAL     = 96;
  localparam int V_BLANK     = 4;
  localparam int WORDS       = H_ACTIVE / 2;
  localparam int LINE_STRIDE = 32;
  localparam int SLOT_WORDS  = V_ACTIVE * LINE_STRIDE;
  localparam int JOB_CLOCKS  = 400;

  // CLOCKS AND RESETS
  logic cap_clk = 1'b0, mem_clk = 1'b0, core_clk = 1'b0;
  bit   cap_running = 1;
  logic arst_n = 1'b0;
  logic mem_soft_n = 1'b1;
  logic core_soft_n = 1'b1;

  always #6.734 if (cap_running) cap_clk = ~cap_clk;
  always #3.704 mem_clk = ~mem_clk;
  always #9.259 core_clk = ~core_clk;

  logic cap_hold;
  logic cap_por_n, cap_rst_n, mem_por_n, mem_rst_n, core_por_n, core_rst_n;

  vpu_reset_sync u_cap_por  (.clk(cap_clk),  .arst_n(arst_n),               .rst_n(cap_por_n));
  vpu_reset_sync u_mem_por  (.clk(mem_clk),  .arst_n(arst_n),               .rst_n(mem_por_n));
  vpu_reset_sync u_core_por (.clk(core_clk), .arst_n(arst_n),               .rst_n(core_por_n));
  vpu_reset_sync u_cap_rst  (.clk(cap_clk),  .arst_n(arst_n && !cap_hold),  .rst_n(cap_rst_n));
  vpu_reset_sync u_mem_rst  (.clk(mem_clk),  .arst_n(arst_n && mem_soft_n),  .rst_n(mem_rst_n));
  vpu_reset_sync u_core_rst (.clk(core_clk), .arst_n(arst_n && core_soft_n), .rst_n(core_rst_n));

  // CAPTURE
  logic [19:0] vin_data = '0;
  logic        fifo_wr_en, fifo_full, fifo_open, presence_toggle;
  logic [33:0] fifo_wr_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        locked, last_parity, last_progressive;
  logic        ev_fields, ev_trs_errors, ev_line_errors, ev_field_errors, ev_overflows;
  logic [9:0]  cap_wr_count, cap_rd_count;
  logic        cap_w_far_reset;
  logic [2:0]  up_wr_count, up_rd_count, down_wr_count, down_rd_count;
  /* verilator lint_on UNUSEDSIGNAL */

  capture_rx #(.H_ACTIVE(H_ACTIVE), .V_ACTIVE(V_ACTIVE)) u_rx (
    .clk(cap_clk), .rst_n(cap_rst_n), .por_n(cap_por_n), .vin_data,
    .fifo_wr_en, .fifo_wr_data, .fifo_full, .fifo_open, .presence_toggle,
    .locked, .last_parity, .last_progressive, .ev_fields, .ev_trs_errors, .ev_line_errors,
    .ev_field_errors, .ev_overflows);

  logic        rd_en, rd_empty, r_open, r_far_reset;
  logic [33:0] rd_data;

  vpu_dcfifo #(.WIDTH(34), .DEPTH(512), .USE_RAM(1)) u_cap_fifo (
    .wclk(cap_clk), .w_por_n(cap_por_n), .wrst_n(cap_rst_n), .w_hold(1'b0), .wr_en(fifo_wr_en), .wr_data(fifo_wr_data),
    .wr_full(fifo_full), .wr_count(cap_wr_count), .w_open(fifo_open), .w_far_reset(cap_w_far_reset),
    .rclk(mem_clk), .r_por_n(mem_por_n), .rrst_n(mem_rst_n), .r_hold(1'b0), .rd_en, .rd_data, .rd_empty,
    .rd_count(cap_rd_count), .r_open, .r_far_reset);

  // FIELD WRITER AND RING MESSAGE FIFOS
  logic        cmd_valid, cmd_write, wr_valid, wr_ack;
  logic        cmd_ready, wr_ready;
  logic [23:0] cmd_addr;
  logic [8:0]  cmd_len;
  logic [31:0] wr_data;
  logic        mo_wr_en, mo_full, mo_open, mo_far, mi_rd_en, mi_empty, mi_open, mi_far;
  logic [31:0] mo_data, mi_data;
  logic        ci_rd_en, ci_empty, ci_open, ci_far, co_wr_en, co_full, co_open, co_far;
  logic [31:0] ci_data, co_data;
  logic        ev_fw_fields, ev_fw_dropped;

  field_writer #(.H_ACTIVE(H_ACTIVE), .V_ACTIVE(V_ACTIVE)) u_fw (
    .clk(mem_clk), .rst_n(mem_rst_n), .rd_en, .rd_data, .rd_empty, .r_open, .r_far_reset,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len, .wr_valid, .wr_ready, .wr_data,
    .port_open(mem_rst_n), .far_reset(1'b0), .wr_ack,
    .msg_out_wr_en(mo_wr_en), .msg_out_wr_data(mo_data), .msg_out_wr_full(mo_full),
    .msg_out_w_open(mo_open), .msg_out_w_far_reset(mo_far),
    .msg_in_rd_en(mi_rd_en), .msg_in_rd_data(mi_data), .msg_in_rd_empty(mi_empty),
    .msg_in_r_open(mi_open), .msg_in_r_far_reset(mi_far),
    .ev_fw_fields, .ev_fw_dropped);

  vpu_dcfifo #(.WIDTH(32), .DEPTH(4), .USE_RAM(0)) u_ring_up (
    .wclk(mem_clk), .w_por_n(mem_por_n), .wrst_n(mem_rst_n), .w_hold(1'b0), .wr_en(mo_wr_en), .wr_data(mo_data),
    .wr_full(mo_full), .wr_count(up_wr_count), .w_open(mo_open), .w_far_reset(mo_far),
    .rclk(core_clk), .r_por_n(core_por_n), .rrst_n(core_rst_n), .r_hold(1'b0), .rd_en(ci_rd_en), .rd_data(ci_data),
    .rd_empty(ci_empty), .rd_count(up_rd_count), .r_open(ci_open), .r_far_reset(ci_far));

  vpu_dcfifo #(.WIDTH(32), .DEPTH(4), .USE_RAM(0)) u_ring_down (
    .wclk(core_clk), .w_por_n(core_por_n), .wrst_n(core_rst_n), .w_hold(1'b0), .wr_en(co_wr_en), .wr_data(co_data),
    .wr_full(co_full), .wr_count(down_wr_count), .w_open(co_open), .w_far_reset(co_far),
    .rclk(mem_clk), .r_por_n(mem_por_n), .rrst_n(mem_rst_n), .r_hold(1'b0), .rd_en(mi_rd_en), .rd_data(mi_data),
    .rd_empty(mi_empty), .rd_count(down_rd_count), .r_open(mi_open), .r_far_reset(mi_far));

  // CORE CONTROL
  logic        tb_out_wr_en, tb_in_rd_en;
  logic [31:0] tb_out_wr_data;
  logic [31:0] tb_in_rd_data = '0;
  logic        tb_in_rd_empty = 1'b1;
  logic        job_start, job_parity, job_hist_valid, job_abort;
  logic [1:0]  job_mode;
  logic [23:0] job_f0_base, job_f1_base, job_f2_base, job_hist_base, job_buf_base;
  logic [7:0]  job_thresh;
  logic        job_done = 1'b0, job_hist_written = 1'b0;
  logic [4:0]  port_open_sync;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        input_lost, ev_jobs, ev_jobs_abandoned, ev_loss_events;
  logic [4:0]  status;
  logic [31:0] last_job;
  /* verilator lint_on UNUSEDSIGNAL */

  vpu_sync #(.WIDTH(5)) u_port_open_sync (.clk(core_clk), .rst_n(core_rst_n), .d({5{mem_rst_n}}), .q(port_open_sync));

  core_ctrl #(.H_ACTIVE(H_ACTIVE), .V_ACTIVE(V_ACTIVE)) u_core (
    .clk(core_clk), .rst_n(core_rst_n), .presence_toggle, .cap_hold, .input_lost,
    .ring_in_rd_en(ci_rd_en), .ring_in_rd_data(ci_data), .ring_in_rd_empty(ci_empty),
    .ring_in_r_open(ci_open), .ring_in_r_far_reset(ci_far),
    .ring_out_wr_en(co_wr_en), .ring_out_wr_data(co_data), .ring_out_wr_full(co_full),
    .ring_out_w_open(co_open), .ring_out_w_far_reset(co_far),
    .tb_out_wr_en, .tb_out_wr_data, .tb_out_wr_full(1'b0), .tb_out_w_open(core_rst_n), .tb_out_w_far_reset(1'b0),
    .tb_in_rd_en, .tb_in_rd_data, .tb_in_rd_empty, .tb_in_r_open(1'b1), .tb_in_r_far_reset(1'b0),
    .job_start, .job_mode, .job_parity, .job_hist_valid, .job_hist_write(), .job_loss(),
    .job_f0_base, .job_f1_base, .job_f2_base,
    .job_hist_base, .job_buf_base, .job_di_mode(), .job_weights(), .job_coring(), .job_gain(),
    .job_vtap(), .job_edge(), .job_abort, .job_done, .job_hist_written,
    .port_far_reset(5'h0), .port_open(port_open_sync), .cfg_control(1'b1),
    .cfg_di_mode(2'd0), .cfg_di_weights(16'h4424), .cfg_di_coring(12'd16), .cfg_di_gain(8'd160),
    .cfg_di_vtap(7'd72), .cfg_di_edge(10'd32), .layer_written(1'b0),
    .status, .ev_jobs, .ev_jobs_abandoned, .ev_loss_events, .last_job);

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

  // SDRAM PORT MODEL
  logic [31:0] data_q [$];
  logic [23:0] cmd_addr_q [$];
  int          cmd_len_q [$];
  int          ack_due [$];
  logic [31:0] memory [int];
  int          mem_cycle = 0;

  always @(posedge mem_clk) begin
    mem_cycle++;
    wr_ack <= 1'b0;
    if (!mem_rst_n) begin
      data_q.delete();
      cmd_addr_q.delete();
      cmd_len_q.delete();
      ack_due.delete();
      wr_ready  <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      if (wr_valid && wr_ready) data_q.push_back(wr_data);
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
      if (ack_due.size() > 0 && ack_due[0] <= mem_cycle) begin
        void'(ack_due.pop_front());
        wr_ack <= 1'b1;
      end
      wr_ready  <= (data_q.size() < 512);
      cmd_ready <= (cmd_len_q.size() < 16);
    end
  end

  // RING MESSAGE MONITOR
  int needs_sent = 0;
  int grants_while_held = 0;

  always @(posedge mem_clk) begin
    if (mo_wr_en && !mo_full && mo_data == 32'h1000_0000) needs_sent++;
    if (mi_rd_en && !mi_empty && mi_data[31:28] == 4'h3 && (u_fw.have_slot || u_fw.done_pending))
      grants_while_held++;
  end

  // TRIPLE BUFFER OWNER MODEL
  logic [31:0] owner_q [$];
  int          next_buffer = 0;
  int          frames_done = 0;

  always @(posedge core_clk) begin
    if (tb_in_rd_en && owner_q.size() > 0) void'(owner_q.pop_front());
    if (tb_out_wr_en && core_rst_n) begin
      if (tb_out_wr_data[31:28] == 4'h4) begin
        owner_q.push_back({4'h6, 26'b0, 2'(next_buffer)});
        next_buffer = (next_buffer + 1) % 3;
      end else if (tb_out_wr_data[31:28] == 4'h5) begin
        frames_done++;
      end
    end
    tb_in_rd_empty <= (owner_q.size() == 0);
    tb_in_rd_data  <= (owner_q.size() > 0) ? owner_q[0] : 32'h0;
  end

  // BT.1120 SOURCE
  int field_id = 0;
  int seq_to_field [int];

  function automatic logic [9:0] xyz(input bit f, input bit v, input bit h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  function automatic logic [9:0] sample_y(input int id, input int line, input int x);
    return 10'(16 + (id * 97 + line * 13 + x * 7) % 1000);
  endfunction

  function automatic logic [9:0] sample_c(input int id, input int line, input int x);
    return 10'(16 + (id * 41 + line * 3 + x * 19 + 300) % 1000);
  endfunction

  function automatic logic [7:0] round8(input logic [9:0] sample);
    int value;
    value = (int'(sample) + 2) >> 2;
    if (value > 254) value = 254;
    if (value < 1) value = 1;
    return 8'(value);
  endfunction

  task automatic send(input logic [9:0] y, input logic [9:0] c);
    @(posedge cap_clk);
    vin_data <= {y, c};
  endtask

  task automatic send_trs(input bit f, input bit v, input bit h);
    send(10'h3FF, 10'h3FF);
    send(10'h000, 10'h000);
    send(10'h000, 10'h000);
    send(xyz(f, v, h), xyz(f, v, h));
  endtask

  task automatic gen_line(input bit f, input bit v, input int line);
    send_trs(f, v, 1'b1);
    for (int i = 0; i < H_TOTAL - H_ACTIVE - 8; i++) send(10'h040, 10'h200);
    send_trs(f, v, 1'b0);
    for (int x = 0; x < H_ACTIVE; x++)
      if (v) send(10'h040, 10'h200);
      else   send(sample_y(field_id, line, x), sample_c(field_id, line, x));
  endtask

  task automatic gen_frame();
    for (int fld = 0; fld < 2; fld++) begin
      for (int l = 0; l < V_BLANK; l++) gen_line(bit'(fld), 1'b1, 0);
      field_id++;
      for (int l = 0; l < V_ACTIVE / 2; l++) gen_line(bit'(fld), 1'b0, l);
    end
  endtask

  // Field ids by capture sequence number, taken from the START words
  always @(posedge cap_clk)
    if (fifo_wr_en && fifo_wr_data[33:32] == 2'b01) seq_to_field[int'(fifo_wr_data[31:16])] = field_id;

  // JOB MODEL AND CHECKS
  int jobs_full = 0, jobs_intra = 0, jobs_bypass = 0, data_errors = 0, pairing_errors = 0;
  int first_after_relock = -1;
  bit relock_watch = 0;
  int job_generation = 0;     // a finish pulse belongs to the job that started it

  always @(posedge core_clk)
    if (job_abort || !core_rst_n) job_generation++;

  function automatic int slot_errors(input int base, input int seq);
    int errors = 0;
    int id;
    if (!seq_to_field.exists(seq)) return 1;
    id = seq_to_field[seq];
    for (int l = 0; l < V_ACTIVE / 2; l++)
      for (int w = 0; w < WORDS; w++) begin
        logic [31:0] word;
        int addr = base + l * LINE_STRIDE + w;
        word = {round8(sample_y(id, l, 2 * w)), round8(sample_c(id, l, 2 * w)),
                round8(sample_y(id, l, 2 * w + 1)), round8(sample_c(id, l, 2 * w + 1))};
        if (!memory.exists(addr) || memory[addr] != word) errors++;
      end
    return errors;
  endfunction

  always @(posedge core_clk) begin
    if (job_start) begin
      int f0, f1, f2;
      f0 = int'(u_core.job_f0_seq);
      f1 = int'(u_core.job_f1_seq);
      f2 = int'(u_core.job_f2_seq);
      if (slot_errors(int'(job_f0_base), f0) != 0) data_errors++;
      if (job_mode == 2'd1) begin
        jobs_full++;
        if (slot_errors(int'(job_f1_base), f1) != 0) data_errors++;
        if (slot_errors(int'(job_f2_base), f2) != 0) data_errors++;
        if (seq_to_field[f1] != seq_to_field[f0] - 1 || seq_to_field[f2] != seq_to_field[f0] - 2)
          pairing_errors++;
      end else if (job_mode == 2'd2) begin
        jobs_intra++;
      end else begin
        jobs_bypass++;
      end
      if (relock_watch) begin
        first_after_relock = int'(job_mode);
        relock_watch = 0;
      end
      job_generation++;
      fork
        automatic int generation = job_generation;
        begin
          repeat (JOB_CLOCKS) @(posedge core_clk);
          if (generation == job_generation) begin
            if (job_mode == 2'd1) begin
              job_hist_written <= 1'b1;
              @(posedge core_clk);
              job_hist_written <= 1'b0;
            end
            job_done <= 1'b1;
            @(posedge core_clk);
            job_done <= 1'b0;
          end
        end
      join_none
    end
  end

  // SCENARIOS
  initial begin
    int full_before, frames_before;

    repeat (4) @(posedge core_clk);
    arst_n <= 1'b1;

    for (int i = 0; i < 6; i++) gen_frame();
    check("full jobs in steady 1080i", jobs_full >= 4 && data_errors == 0 && pairing_errors == 0);
    check("frames finished", frames_done >= 6);
    check($sformatf("one NEED after power-up (%0d sent)", needs_sent), needs_sent == 1);

    // Input loss: the capture clock stops for 20 us
    cap_running = 0;
    #20us;
    check("capture held while the clock is stopped", cap_hold && input_lost);
    relock_watch = 1;
    cap_running = 1;
    full_before = jobs_full;
    for (int i = 0; i < 4; i++) gen_frame();
    check("hold released after the clock returns", !cap_hold);
    check("first job after relock is intra", first_after_relock == 2);
    check("full jobs again after relock", jobs_full > full_before && data_errors == 0 && pairing_errors == 0);

    // Memory domain reset in mid-field
    repeat (700) @(posedge cap_clk);
    mem_soft_n <= 1'b0;
    #2us;
    mem_soft_n <= 1'b1;
    full_before = jobs_full;
    for (int i = 0; i < 4; i++) gen_frame();
    check("jobs resume after a memory reset", jobs_full > full_before && data_errors == 0 && pairing_errors == 0);

    // Core domain reset in mid-field
    repeat (900) @(posedge cap_clk);
    core_soft_n <= 1'b0;
    #1us;
    core_soft_n <= 1'b1;
    full_before = jobs_full;
    frames_before = frames_done;
    for (int i = 0; i < 4; i++) gen_frame();
    check("jobs resume after a core reset", jobs_full > full_before && frames_done > frames_before
          && data_errors == 0 && pairing_errors == 0);

    check("no GRANT reached the writer while it held a slot", grants_while_held == 0);

    $display("jobs: %0d full, %0d intra, %0d bypass, %0d frames", jobs_full, jobs_intra, jobs_bypass, frames_done);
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
