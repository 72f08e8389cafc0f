// Unit testbench of the deinterlacer and frame writer against a golden model.
module tb_deint;

  parameter int H_ACTIVE = 32;
  parameter int V_ACTIVE = 8;

  localparam int WORDS       = H_ACTIVE / 2;
  localparam int LINE_STRIDE = 1 << $clog2(WORDS);
  localparam int SLOT_WORDS  = V_ACTIVE * LINE_STRIDE;
  localparam int HIST_WORDS  = H_ACTIVE / 8;
  localparam int HIST_STRIDE = 1 << $clog2(HIST_WORDS);
  localparam int FIELD_LINES = V_ACTIVE / 2;
  localparam int HIST_PLANE  = FIELD_LINES * HIST_STRIDE;
  localparam int HIST_BASE   = 8 * SLOT_WORDS;
  localparam int SPARE_BASE  = HIST_BASE + 2 * HIST_PLANE;      // unaligned F0 for odd-base jobs
  localparam int MEM_A_WORDS = SPARE_BASE + SLOT_WORDS + 1024;
  localparam int MEM_B_WORDS = 3 * SLOT_WORDS + 1024;
  localparam int AW_A        = $clog2(MEM_A_WORDS);
  localparam int AW_B        = $clog2(MEM_B_WORDS);
  localparam logic [31:0] POISON = 32'hDEAD_BEEF;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // JOB
  logic        job_start = 1'b0, job_abort = 1'b0;
  logic [1:0]  job_mode = '0;
  logic        job_parity = 1'b0, job_hist_valid = 1'b0;
  logic [23:0] job_f0_base = '0, job_f1_base = '0, job_f2_base = '0, job_hist_base = '0, job_buf_base = '0;
  logic [7:0]  job_thresh = '0;
  logic        job_hist_written, job_done;

  // PORTS
  logic [2:0]  a_cmd_valid, a_cmd_ready, a_cmd_write, a_wr_valid, a_wr_ready, a_rd_valid, a_rd_ready, a_wr_ack;
  logic [71:0] a_cmd_addr;
  logic [26:0] a_cmd_len;
  logic [95:0] a_wr_data, a_rd_data;
  logic        b_cmd_valid, b_cmd_ready, b_cmd_write, b_wr_valid, b_wr_ready, b_rd_valid, b_rd_ready, b_wr_ack;
  logic [23:0] b_cmd_addr;
  logic [8:0]  b_cmd_len;
  logic [31:0] b_wr_data, b_rd_data;
  logic        flush = 1'b0;
  int          stall_pct = 0, max_gap = 0, max_ack = 0, link_stall_pct = 0;
  int          a_read_low [3], a_read_high [3], a_write_low [3], a_write_high [3];
  int          b_read_low [1], b_read_high [1], b_write_low [1], b_write_high [1];
  int          a_errors, b_errors;

  // DEINTERLACER TO FRAME WRITER, WITH RANDOM GAPS
  logic        di_valid, di_ready, fw_valid, fw_ready, link_open;
  logic [31:0] di_data;

  always @(posedge clk) link_open <= ($urandom_range(99) >= link_stall_pct);
  assign fw_valid = di_valid && link_open;
  assign di_ready = fw_ready && link_open;

  deint #(.H_ACTIVE(H_ACTIVE), .V_ACTIVE(V_ACTIVE)) dut (
    .clk, .rst_n,
    .job_start, .job_mode, .job_parity, .job_hist_valid,
    .job_f0_base, .job_f1_base, .job_f2_base, .job_hist_base, .job_thresh,
    .job_abort, .job_hist_written,
    .f0_cmd_valid(a_cmd_valid[0]), .f0_cmd_ready(a_cmd_ready[0]), .f0_cmd_write(a_cmd_write[0]),
    .f0_cmd_addr(a_cmd_addr[0 +: 24]), .f0_cmd_len(a_cmd_len[0 +: 9]),
    .f0_wr_valid(a_wr_valid[0]), .f0_wr_ready(a_wr_ready[0]), .f0_wr_data(a_wr_data[0 +: 32]),
    .f0_rd_valid(a_rd_valid[0]), .f0_rd_ready(a_rd_ready[0]), .f0_rd_data(a_rd_data[0 +: 32]),
    .f0_port_open(1'b1), .f0_far_reset(1'b0), .f0_wr_ack(a_wr_ack[0]),
    .fp_cmd_valid(a_cmd_valid[1]), .fp_cmd_ready(a_cmd_ready[1]), .fp_cmd_write(a_cmd_write[1]),
    .fp_cmd_addr(a_cmd_addr[24 +: 24]), .fp_cmd_len(a_cmd_len[9 +: 9]),
    .fp_wr_valid(a_wr_valid[1]), .fp_wr_ready(a_wr_ready[1]), .fp_wr_data(a_wr_data[32 +: 32]),
    .fp_rd_valid(a_rd_valid[1]), .fp_rd_ready(a_rd_ready[1]), .fp_rd_data(a_rd_data[32 +: 32]),
    .fp_port_open(1'b1), .fp_far_reset(1'b0), .fp_wr_ack(a_wr_ack[1]),
    .hi_cmd_valid(a_cmd_valid[2]), .hi_cmd_ready(a_cmd_ready[2]), .hi_cmd_write(a_cmd_write[2]),
    .hi_cmd_addr(a_cmd_addr[48 +: 24]), .hi_cmd_len(a_cmd_len[18 +: 9]),
    .hi_wr_valid(a_wr_valid[2]), .hi_wr_ready(a_wr_ready[2]), .hi_wr_data(a_wr_data[64 +: 32]),
    .hi_rd_valid(a_rd_valid[2]), .hi_rd_ready(a_rd_ready[2]), .hi_rd_data(a_rd_data[64 +: 32]),
    .hi_port_open(1'b1), .hi_far_reset(1'b0), .hi_wr_ack(a_wr_ack[2]),
    .out_valid(di_valid), .out_ready(di_ready), .out_data(di_data));

  frame_writer #(.H_ACTIVE(H_ACTIVE), .V_ACTIVE(V_ACTIVE)) writer (
    .clk, .rst_n,
    .job_start, .job_buf_base, .job_abort, .job_done,
    .in_valid(fw_valid), .in_ready(fw_ready), .in_data(di_data),
    .fb_cmd_valid(b_cmd_valid), .fb_cmd_ready(b_cmd_ready), .fb_cmd_write(b_cmd_write),
    .fb_cmd_addr(b_cmd_addr), .fb_cmd_len(b_cmd_len),
    .fb_wr_valid(b_wr_valid), .fb_wr_ready(b_wr_ready), .fb_wr_data(b_wr_data),
    .fb_rd_valid(b_rd_valid), .fb_rd_ready(b_rd_ready), .fb_rd_data(b_rd_data),
    .fb_port_open(1'b1), .fb_far_reset(1'b0), .fb_wr_ack(b_wr_ack));

  tb_mem #(.NPORTS(3), .AW(AW_A)) channel_a (
    .clk, .flush, .stall_pct, .max_gap, .max_ack,
    .cmd_valid(a_cmd_valid), .cmd_ready(a_cmd_ready), .cmd_write(a_cmd_write),
    .cmd_addr(a_cmd_addr), .cmd_len(a_cmd_len),
    .wr_valid(a_wr_valid), .wr_ready(a_wr_ready), .wr_data(a_wr_data),
    .rd_valid(a_rd_valid), .rd_ready(a_rd_ready), .rd_data(a_rd_data), .wr_ack(a_wr_ack),
    .read_low(a_read_low), .read_high(a_read_high), .write_low(a_write_low), .write_high(a_write_high),
    .errors(a_errors));

  tb_mem #(.NPORTS(1), .AW(AW_B)) channel_b (
    .clk, .flush, .stall_pct, .max_gap, .max_ack,
    .cmd_valid(b_cmd_valid), .cmd_ready(b_cmd_ready), .cmd_write(b_cmd_write),
    .cmd_addr(b_cmd_addr), .cmd_len(b_cmd_len),
    .wr_valid(b_wr_valid), .wr_ready(b_wr_ready), .wr_data(b_wr_data),
    .rd_valid(b_rd_valid), .rd_ready(b_rd_ready), .rd_data(b_rd_data), .wr_ack(b_wr_ack),
    .read_low(b_read_low), .read_high(b_read_high), .write_low(b_write_low), .write_high(b_write_high),
    .errors(b_errors));

  // GOLDEN MODEL
  // Written from the arithmetic of the specification, one sample at a time.
  logic [31:0] f0 [V_ACTIVE][WORDS];
  logic [31:0] f1 [FIELD_LINES][WORDS];
  logic [31:0] f2 [FIELD_LINES][WORDS];
  logic [31:0] hist_in [FIELD_LINES][HIST_WORDS];
  logic [31:0] hist_expect [FIELD_LINES][HIST_WORDS];
  logic [31:0] frame_expect [V_ACTIVE][WORDS];

  function automatic int sample(logic [31:0] word, int s);
    return int'(word[31 - 8*s -: 8]);
  endfunction

  function automatic int nibble(int line, int pixel);
    return int'(hist_in[line][pixel / 8][4*(pixel % 8) +: 4]);
  endfunction

  function automatic int clamp_line(int line);
    return (line < 0) ? 0 : (line > FIELD_LINES - 1) ? FIELD_LINES - 1 : line;
  endfunction

  function automatic int blend(int w, int intra, int k);
    return (w * (16 - k) + intra * k + 8) >> 4;
  endfunction

  task automatic golden(int mode, int parity, logic hist_valid, int thresh);
    for (int l = 0; l < FIELD_LINES; l++)
      for (int k = 0; k < HIST_WORDS; k++) hist_expect[l][k] = hist_in[l][k];
    for (int r = 0; r < V_ACTIVE; r++) begin
      if (mode == 0) begin
        for (int x = 0; x < WORDS; x++) frame_expect[r][x] = f0[r][x];
      end else if (r % 2 == parity) begin
        for (int x = 0; x < WORDS; x++) frame_expect[r][x] = f0[r / 2][x];
      end else begin
        int i, above, below;
        i = (r - (1 - parity)) / 2;
        above = clamp_line(parity == 0 ? i : i - 1);
        below = clamp_line(parity == 0 ? i + 1 : i);
        for (int x = 0; x < WORDS; x++) begin
          int k [2];
          int out [4];
          for (int j = 0; j < 2; j++) begin
            int a, b, a2, b2, h, m, m4, hn;
            a  = sample(f0[above][x], 2*j);
            b  = sample(f0[below][x], 2*j);
            a2 = sample(f2[above][x], 2*j);
            b2 = sample(f2[below][x], 2*j);
            h  = hist_valid ? nibble(i, 2*x + j) : 0;
            m  = (a > a2 ? a - a2 : a2 - a);
            if ((b > b2 ? b - b2 : b2 - b) > m) m = (b > b2 ? b - b2 : b2 - b);
            m4 = (m - thresh < 0) ? 0 : (m - thresh) >> 1;
            if (m4 > 15) m4 = 15;
            hn = (h - 1 < 0) ? 0 : h - 1;
            if (m4 > hn) hn = m4;
            k[j] = (hn == 15) ? 16 : hn;
            if (mode == 2) k[j] = 16;
            if (mode == 1) hist_expect[i][(2*x + j) / 8][4*((2*x + j) % 8) +: 4] = 4'(hn);
          end
          for (int s = 0; s < 4; s++) begin
            int ks;
            ks = (s == 0) ? k[0] : (s == 2) ? k[1] : (k[0] > k[1] ? k[0] : k[1]);
            out[s] = blend(sample(f1[i][x], s),
                           (sample(f0[above][x], s) + sample(f0[below][x], s) + 1) >> 1, ks);
          end
          frame_expect[r][x] = {8'(out[0]), 8'(out[1]), 8'(out[2]), 8'(out[3])};
        end
      end
    end
  endtask

  // STIMULUS
  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  // F-2 follows F0 closely on some lines, so every motion value and blend
  // factor is reached, not only the saturated ones.
  function automatic logic [31:0] near_word(logic [31:0] word, int spread);
    logic [31:0] result;
    for (int s = 0; s < 4; s++) begin
      int v;
      v = int'(word[8*s +: 8]) + int'($urandom_range(2 * spread)) - spread;
      result[8*s +: 8] = 8'((v < 0) ? 0 : (v > 255) ? 255 : v);
    end
    return result;
  endfunction

  task automatic fill_fields(int mode, int f0_base, int f1_slot, int f2_slot);
    int spreads [5] = '{0, 3, 10, 30, 128};
    int f0_lines;
    f0_lines = (mode == 0) ? V_ACTIVE : FIELD_LINES;
    for (int l = 0; l < f0_lines; l++)
      for (int x = 0; x < WORDS; x++) begin
        f0[l][x] = random_word();
        channel_a.mem[f0_base + l * LINE_STRIDE + x] = f0[l][x];
      end
    for (int l = 0; l < FIELD_LINES; l++) begin
      int spread;
      spread = spreads[$urandom_range(4)];
      for (int x = 0; x < WORDS; x++) begin
        f2[l][x] = near_word(f0[l][x], spread);
        f1[l][x] = near_word(f0[l][x], 128);
        channel_a.mem[f2_slot * SLOT_WORDS + l * LINE_STRIDE + x] = f2[l][x];
        channel_a.mem[f1_slot * SLOT_WORDS + l * LINE_STRIDE + x] = f1[l][x];
      end
    end
  endtask

  task automatic fill_history(int plane, logic keep);
    for (int l = 0; l < FIELD_LINES; l++)
      for (int k = 0; k < HIST_WORDS; k++) begin
        if (!keep) channel_a.mem[HIST_BASE + plane * HIST_PLANE + l * HIST_STRIDE + k] = random_word();
        hist_in[l][k] = channel_a.mem[HIST_BASE + plane * HIST_PLANE + l * HIST_STRIDE + k];
      end
  endtask

  // CHECKS
  int passed = 0, failed = 0;
  int hist_pulses = 0, done_pulses = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (job_hist_written) hist_pulses++;
    if (job_done) done_pulses++;
  end

  function automatic int check_frame(int buffer, int offset);
    int bad = 0;
    for (int r = 0; r < V_ACTIVE; r++)
      for (int x = 0; x < LINE_STRIDE; x++) begin
        logic [31:0] got, want;
        got  = channel_b.mem[buffer * SLOT_WORDS + offset + r * LINE_STRIDE + x];
        want = (x < WORDS) ? frame_expect[r][x] : POISON;
        if (got !== want) begin
          if (bad < 4) $display("  row %0d word %0d: got %08h want %08h", r, x, got, want);
          bad++;
        end
      end
    return bad;
  endfunction

  function automatic int check_history(int plane);
    int bad = 0;
    for (int l = 0; l < FIELD_LINES; l++)
      for (int k = 0; k < HIST_WORDS; k++) begin
        logic [31:0] got;
        got = channel_a.mem[HIST_BASE + plane * HIST_PLANE + l * HIST_STRIDE + k];
        if (got !== hist_expect[l][k]) begin
          if (bad < 4) $display("  history line %0d word %0d: got %08h want %08h", l, k, got, hist_expect[l][k]);
          bad++;
        end
      end
    return bad;
  endfunction

  task automatic set_windows(int mode, int parity, int f0_base, int f1_slot, int f2_slot, int buffer, int offset);
    int f0_words;
    f0_words = (mode == 0) ? SLOT_WORDS : SLOT_WORDS / 2;
    a_read_low[0]  = f0_base;
    a_read_high[0] = f0_base + f0_words;
    a_write_low[0] = 0;
    a_write_high[0] = 0;
    // F-1 and F-2 share a port, so its window spans both slots
    a_read_low[1]  = (mode == 1) ? ((f1_slot < f2_slot ? f1_slot : f2_slot) * SLOT_WORDS) : 0;
    a_read_high[1] = (mode == 1) ? ((f1_slot > f2_slot ? f1_slot : f2_slot) * SLOT_WORDS + SLOT_WORDS / 2) : 0;
    a_write_low[1] = 0;
    a_write_high[1] = 0;
    a_read_low[2]   = (mode == 1) ? HIST_BASE + parity * HIST_PLANE : 0;
    a_read_high[2]  = (mode == 1) ? HIST_BASE + (parity + 1) * HIST_PLANE : 0;
    a_write_low[2]  = a_read_low[2];
    a_write_high[2] = a_read_high[2];
    b_read_low[0]   = 0;
    b_read_high[0]  = 0;
    b_write_low[0]  = buffer * SLOT_WORDS + offset;
    b_write_high[0] = buffer * SLOT_WORDS + offset + SLOT_WORDS;
  endtask

  task automatic pulse_start(int mode, int parity, logic hist_valid, int thresh,
                             int f0_base, int f1_slot, int f2_slot, int buffer, int offset);
    job_mode       <= 2'(mode);
    job_parity     <= 1'(parity);
    job_hist_valid <= hist_valid;
    job_thresh     <= 8'(thresh);
    job_f0_base    <= 24'(f0_base);
    job_f1_base    <= 24'(f1_slot * SLOT_WORDS);
    job_f2_base    <= 24'(f2_slot * SLOT_WORDS);
    job_hist_base  <= 24'(HIST_BASE + parity * HIST_PLANE);
    job_buf_base   <= 24'(buffer * SLOT_WORDS + offset);
    job_start      <= 1'b1;
    @(posedge clk);
    job_start      <= 1'b0;
  endtask

  task automatic clear_buffer(int buffer, int offset);
    for (int w = 0; w < SLOT_WORDS; w++) channel_b.mem[buffer * SLOT_WORDS + offset + w] = POISON;
  endtask

  // One job from start to the last acknowledge, checked against the model.
  // keep_history runs on the plane that the previous job wrote. With overlap
  // the next job starts as soon as the frame is written, before this job's
  // history acknowledge, and this job's history is checked through the next.
  int hist_owed = 0;

  task automatic run_job(string name, int mode, int parity, logic hist_valid, int thresh,
                         logic keep_history, logic overlap, int offset, output longint clocks);
    int f0_slot, f0_base, f1_slot, f2_slot, buffer, bad, hist_before, hist_want, done_before, wait_clocks;
    longint begin_cycle;
    f0_slot = $urandom_range(7);
    f1_slot = (f0_slot + 1 + $urandom_range(2)) % 8;
    f2_slot = (f1_slot + 1 + $urandom_range(2)) % 8;
    buffer  = $urandom_range(2);
    f0_base = (offset == 0) ? f0_slot * SLOT_WORDS : SPARE_BASE + offset;
    fill_fields(mode, f0_base, f1_slot, f2_slot);
    if (keep_history) begin
      for (int l = 0; l < FIELD_LINES; l++)
        for (int k = 0; k < HIST_WORDS; k++) hist_in[l][k] = hist_expect[l][k];
    end else begin
      fill_history(parity, 1'b0);
    end
    golden(mode, parity, hist_valid, thresh);
    clear_buffer(buffer, offset);
    set_windows(mode, parity, f0_base, f1_slot, f2_slot, buffer, offset);

    hist_before = hist_pulses;
    hist_want   = hist_owed + (mode == 1 ? 1 : 0);
    done_before = done_pulses;
    begin_cycle = cycle;
    pulse_start(mode, parity, hist_valid, thresh, f0_base, f1_slot, f2_slot, buffer, offset);

    wait_clocks = 0;
    while (done_pulses == done_before && wait_clocks < 40 * V_ACTIVE * WORDS + 20000) begin
      @(posedge clk);
      wait_clocks++;
    end
    clocks = cycle - begin_cycle;
    while (!overlap && hist_pulses < hist_before + hist_want && wait_clocks < 40 * V_ACTIVE * WORDS + 20000) begin
      @(posedge clk);
      wait_clocks++;
    end
    repeat (3) @(posedge clk);

    bad = 0;
    if (done_pulses != done_before + 1) begin
      $display("  frame writer finished %0d times", done_pulses - done_before);
      bad++;
    end
    if (overlap) begin
      hist_owed = hist_want - (hist_pulses - hist_before);
    end else begin
      if (hist_pulses != hist_before + hist_want) begin
        $display("  history written %0d times, %0d expected", hist_pulses - hist_before, hist_want);
        bad++;
      end
      hist_owed = 0;
    end
    bad += check_frame(buffer, offset);
    if (mode == 1 && !overlap) bad += check_history(parity);
    if (a_errors + b_errors != 0) begin
      $display("  port errors A %0d B %0d", a_errors, b_errors);
      bad++;
    end
    if (bad == 0) begin
      passed++;
      $display("PASS %s (%0d clocks, %0d pairs)", name, clocks, V_ACTIVE * WORDS);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Abort part way through a full job with the bridges cleared, as the reset
  // that causes an abort does.
  task automatic abort_job(int parity, int after);
    int f0_slot;
    f0_slot = $urandom_range(7);
    set_windows(1, parity, 0, 0, 7, 0, 0);
    b_write_high[0] = 3 * SLOT_WORDS;
    a_read_low[0] = 0;
    a_read_high[0] = 8 * SLOT_WORDS;
    a_read_low[1] = 0;
    a_read_high[1] = 8 * SLOT_WORDS;
    pulse_start(1, parity, 1'b1, 8, f0_slot * SLOT_WORDS, (f0_slot + 1) % 8, (f0_slot + 2) % 8, 0, 0);
    repeat (after) @(posedge clk);
    job_abort <= 1'b1;
    flush <= 1'b1;
    @(posedge clk);
    job_abort <= 1'b0;
    repeat (4) @(posedge clk);
    flush <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    longint clocks;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int w = 0; w < MEM_A_WORDS; w++) channel_a.mem[w] = random_word();
    for (int w = 0; w < MEM_B_WORDS; w++) channel_b.mem[w] = POISON;
    $display("tb_deint H_ACTIVE %0d V_ACTIVE %0d seed %0d", H_ACTIVE, V_ACTIVE, seed);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // memory always ready, for the rate figure
    run_job("full rate bypass", 0, 0, 1'b0, 8, 1'b0, 1'b0, 0, clocks);
    run_job("full rate full", 1, 1, 1'b1, 8, 1'b0, 1'b0, 0, clocks);
    $display("RATE %0d clocks for %0d pairs", clocks, V_ACTIVE * WORDS);

    // A gap of 8 clocks after every burst stands for the other ports of the
    // arbiter. At full width a job must stay within 1.6 clocks a pair, the
    // margin that keeps 20 frames a second at 54 MHz.
    max_gap = 8;
    run_job("full with burst gaps", 1, 0, 1'b1, 8, 1'b0, 1'b0, 0, clocks);
    $display("RATE %0d clocks for %0d pairs with burst gaps", clocks, V_ACTIVE * WORDS);
    if (H_ACTIVE >= 1920) begin
      if (clocks * 10 <= 16 * V_ACTIVE * WORDS) begin
        passed++;
        $display("PASS rate");
      end else begin
        failed++;
        $display("FAIL rate, %0d clocks over the limit of %0d", clocks, 16 * V_ACTIVE * WORDS / 10);
      end
    end

    stall_pct = 20;
    max_gap = 12;
    max_ack = 40;
    link_stall_pct = 25;
    run_job("bypass", 0, 0, 1'b0, 8, 1'b0, 1'b0, 0, clocks);
    run_job("intra top", 2, 0, 1'b0, 8, 1'b0, 1'b0, 0, clocks);
    run_job("intra bottom", 2, 1, 1'b0, 8, 1'b0, 1'b0, 0, clocks);
    run_job("full top, no history", 1, 0, 1'b0, 8, 1'b0, 1'b0, 0, clocks);
    run_job("full bottom, no history", 1, 1, 1'b0, 8, 1'b0, 1'b0, 0, clocks);
    run_job("full top, history", 1, 0, 1'b1, 8, 1'b0, 1'b0, 0, clocks);
    run_job("full bottom, history", 1, 1, 1'b1, 8, 1'b0, 1'b0, 0, clocks);
    run_job("full top, threshold 0", 1, 0, 1'b1, 0, 1'b0, 1'b0, 0, clocks);
    run_job("full bottom, threshold 255", 1, 1, 1'b1, 255, 1'b0, 1'b0, 0, clocks);
    run_job("full top, random threshold", 1, 0, 1'b1, $urandom_range(40), 1'b0, 1'b0, 0, clocks);
    run_job("full bottom, unaligned bases", 1, 1, 1'b1, 8, 1'b0, 1'b0, 200, clocks);
    run_job("bypass, unaligned bases", 0, 0, 1'b0, 8, 1'b0, 1'b0, 100, clocks);

    // chained history and a start during the previous history acknowledge
    max_ack = 400;
    run_job("chain 1, overlapped", 1, 0, 1'b0, 4, 1'b0, 1'b1, 0, clocks);
    run_job("chain 2, overlapped", 1, 0, 1'b1, 4, 1'b1, 1'b1, 0, clocks);
    run_job("chain 3", 1, 0, 1'b1, 4, 1'b1, 1'b0, 0, clocks);
    max_ack = 40;

    // abort and recover
    abort_job(0, 5 + $urandom_range(WORDS * 3));
    run_job("full after abort", 1, 0, 1'b1, 8, 1'b0, 1'b0, 0, clocks);
    abort_job(1, 5 + $urandom_range(WORDS * V_ACTIVE / 2));
    run_job("intra after abort", 2, 1, 1'b0, 8, 1'b0, 1'b0, 0, clocks);

    stall_pct = 60;
    link_stall_pct = 60;
    run_job("full, heavy stalls", 1, 1, 1'b1, 8, 1'b0, 1'b0, 0, clocks);

    $display("SUMMARY %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
