// Motion-adaptive deinterlacer with progressive bypass, two pixels a clock.
module deint #(
  parameter int H_ACTIVE = 1920,
  parameter int V_ACTIVE = 1080
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // JOB
  input  logic        job_start,
  input  logic [1:0]  job_mode,         // 0 bypass, 1 full, 2 intra
  input  logic        job_parity,
  input  logic        job_hist_valid,
  input  logic        job_hist_write,   // 0 for a job that writes no history back
  input  logic [23:0] job_f0_base,
  input  logic [23:0] job_f1_base,
  input  logic [23:0] job_f2_base,
  input  logic [23:0] job_hist_base,
  input  logic [1:0]  job_di_mode,      // 0 adaptive, 1 weave, 2 intra, 3 blend picture
  input  logic [15:0] job_weights,
  input  logic [11:0] job_coring,
  input  logic [7:0]  job_gain,
  input  logic [6:0]  job_vtap,
  input  logic [9:0]  job_edge,
  input  logic        job_abort,
  output logic        job_hist_written,

  // F0 PORT
  output logic        f0_cmd_valid,
  input  logic        f0_cmd_ready,
  output logic        f0_cmd_write,
  output logic [23:0] f0_cmd_addr,
  output logic [8:0]  f0_cmd_len,
  output logic        f0_wr_valid,
  input  logic        f0_wr_ready,
  output logic [31:0] f0_wr_data,
  input  logic        f0_rd_valid,
  output logic        f0_rd_ready,
  input  logic [31:0] f0_rd_data,
  input  logic        f0_port_open,
  input  logic        f0_far_reset,
  input  logic        f0_wr_ack,

  // F-1 AND F-2 PORT
  output logic        fp_cmd_valid,
  input  logic        fp_cmd_ready,
  output logic        fp_cmd_write,
  output logic [23:0] fp_cmd_addr,
  output logic [8:0]  fp_cmd_len,
  output logic        fp_wr_valid,
  input  logic        fp_wr_ready,
  output logic [31:0] fp_wr_data,
  input  logic        fp_rd_valid,
  output logic        fp_rd_ready,
  input  logic [31:0] fp_rd_data,
  input  logic        fp_port_open,
  input  logic        fp_far_reset,
  input  logic        fp_wr_ack,

  // HISTORY PORT
  output logic        hi_cmd_valid,
  input  logic        hi_cmd_ready,
  output logic        hi_cmd_write,
  output logic [23:0] hi_cmd_addr,
  output logic [8:0]  hi_cmd_len,
  output logic        hi_wr_valid,
  input  logic        hi_wr_ready,
  output logic [31:0] hi_wr_data,
  input  logic        hi_rd_valid,
  output logic        hi_rd_ready,
  input  logic [31:0] hi_rd_data,
  input  logic        hi_port_open,
  input  logic        hi_far_reset,
  input  logic        hi_wr_ack,

  // FRAME ROWS
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data
);

  localparam int WORDS       = H_ACTIVE / 2;
  localparam int LINE_STRIDE = 1 << $clog2(WORDS);
  localparam int HIST_WORDS  = H_ACTIVE / 8;
  localparam int HIST_STRIDE = 1 << $clog2(HIST_WORDS);
  localparam int FIELD_LINES = V_ACTIVE / 2;
  localparam int LW          = $clog2(V_ACTIVE + 1);
  localparam int XW          = $clog2(WORDS);
  localparam int HXW         = $clog2(HIST_WORDS);
  localparam int HCW         = $clog2(HIST_WORDS + 1);
  localparam int OUT_DEPTH   = 32;
  localparam int HIST_DEPTH  = 16;
  localparam int F0_BUFFERS  = 5;
  localparam int F2_BUFFERS  = 3;
  localparam int F1_BUFFERS  = 2;

  // Buffers that the last field line falls in, for a clamped line below the field
  localparam logic [2:0] LAST_F0_BUFFER = 3'((FIELD_LINES - 1) % F0_BUFFERS);
  localparam logic [1:0] LAST_F2_BUFFER = 2'((FIELD_LINES - 1) % F2_BUFFERS);

  if (H_ACTIVE % 8 != 0 || V_ACTIVE % 2 != 0 || H_ACTIVE < 32 || V_ACTIVE < 4) begin : size_check
    $error("deint needs H_ACTIVE a multiple of 8 from 32 and an even V_ACTIVE from 4");
  end

  // The job sequencer owns the port state and raises job_abort when a port
  // closes, so the port status and the read-only write paths are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_port_status;
  assign unused_port_status = ^{f0_wr_ready, f0_port_open, f0_far_reset, f0_wr_ack,
                                fp_wr_ready, fp_port_open, fp_far_reset, fp_wr_ack,
                                hi_port_open, hi_far_reset};
  /* verilator lint_on UNUSEDSIGNAL */

  assign f0_cmd_write = 1'b0;
  assign f0_wr_valid  = 1'b0;
  assign f0_wr_data   = '0;
  assign fp_cmd_write = 1'b0;
  assign fp_wr_valid  = 1'b0;
  assign fp_wr_data   = '0;

  // Shift-and-add, so that the weight products take no multiplier.
  function automatic logic [7:0] weight_product(input logic [3:0] p, input logic [3:0] q);
    logic [7:0] sum;
    sum = '0;
    for (int i = 0; i < 4; i++)
      if (q[i]) sum = sum + ({4'b0, p} << i);
    return sum;
  endfunction

  function automatic logic [2:0] ring5(input logic [2:0] base, input int offset);
    int index;
    index = int'(base) + offset;
    if (index < 0) index += 5;
    if (index > 4) index -= 5;
    return 3'(index);
  endfunction

  function automatic logic [1:0] ring3(input logic [1:0] base, input int offset);
    int index;
    index = int'(base) + offset;
    if (index < 0) index += 3;
    if (index > 2) index -= 3;
    return 2'(index);
  endfunction

  // JOB ACCEPT
  // A start that arrives while the previous job still counts its history
  // acknowledges is held until they are in, so the two jobs never share a count.
  logic        pending;
  logic [1:0]  next_mode, next_di_mode;
  logic        next_parity, next_hist_valid, next_hist_write, next_motion;
  logic [23:0] next_f0_base, next_f1_base, next_f2_base, next_hist_base;
  logic [15:0] next_weights;
  logic [11:0] next_coring;
  logic [7:0]  next_gain;
  logic [6:0]  next_vtap;
  logic [9:0]  next_edge;
  logic        running, begin_job, finish_job;
  logic        start_motion;

  assign begin_job    = pending && !running && !job_abort;
  assign start_motion = (job_mode == 2'd1) && (job_di_mode == 2'd0 || job_di_mode == 2'd3);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pending <= 1'b0;
    else if (job_abort) pending <= 1'b0;
    else if (job_start) pending <= 1'b1;
    else if (begin_job) pending <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) next_motion <= 1'b0;
    else if (job_start) next_motion <= start_motion;

  always_ff @(posedge clk)
    if (job_start) begin
      next_mode       <= job_mode;
      next_parity     <= job_parity;
      next_hist_valid <= job_hist_valid;
      next_hist_write <= job_hist_write;
      next_f0_base    <= job_f0_base;
      next_f1_base    <= job_f1_base;
      next_f2_base    <= job_f2_base;
      next_hist_base  <= job_hist_base;
      next_di_mode    <= job_di_mode;
      next_weights    <= job_weights;
      next_coring     <= job_coring;
      next_gain       <= job_gain;
      next_vtap       <= job_vtap;
      next_edge       <= job_edge;
    end

  logic          bypass, full, intra_job, motion, parity, hist_use, hist_write;
  logic [1:0]    di_mode;
  logic [7:0]    ksy, koy, ksc, koc;
  logic [11:0]   coring;
  logic [7:0]    gain;
  logic [6:0]    vtap;
  logic [7:0]    vtap_outer;
  logic [9:0]    edge_margin;
  logic [LW-1:0] job_lines;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running    <= 1'b0;
      bypass     <= 1'b0;
      full       <= 1'b0;
      intra_job  <= 1'b0;
      motion     <= 1'b0;
      parity     <= 1'b0;
      hist_use   <= 1'b0;
      hist_write <= 1'b0;
      job_lines  <= '0;
    end else if (job_abort) begin
      running    <= 1'b0;
    end else if (begin_job) begin
      running    <= 1'b1;
      bypass     <= (next_mode == 2'd0);
      full       <= (next_mode == 2'd1);
      intra_job  <= (next_mode == 2'd2);
      motion     <= next_motion;
      parity     <= next_parity;
      hist_use   <= next_motion && next_hist_valid;
      hist_write <= next_motion && next_hist_write;
      job_lines  <= (next_mode == 2'd0) ? LW'(V_ACTIVE) : LW'(FIELD_LINES);
    end else if (finish_job) begin
      running    <= 1'b0;
    end

  always_ff @(posedge clk)
    if (begin_job) begin
      di_mode     <= next_di_mode;
      ksy         <= weight_product(next_weights[3:0], next_weights[11:8]);
      koy         <= weight_product(next_weights[7:4], next_weights[11:8]);
      ksc         <= weight_product(next_weights[3:0], next_weights[15:12]);
      koc         <= weight_product(next_weights[7:4], next_weights[15:12]);
      coring      <= next_coring;
      gain        <= next_gain;
      vtap        <= next_vtap;
      vtap_outer  <= 8'd64 - {1'b0, next_vtap};
      edge_margin <= next_edge;
    end

  logic [LW-1:0] begin_f0_lines, begin_fp_lines, begin_hist_lines;

  assign begin_f0_lines   = (next_mode == 2'd0) ? LW'(V_ACTIVE) : LW'(FIELD_LINES);
  assign begin_fp_lines   = (next_mode == 2'd1) ? LW'(FIELD_LINES) : '0;
  assign begin_hist_lines = (next_motion && next_hist_valid) ? LW'(FIELD_LINES) : '0;

  // ROW SEQUENCE
  // Rows go in pairs around field line i: F0 line i and the missing row i, in
  // frame order. A bypass job has one F0 row for each frame row. Two flush
  // launches after the last row push the last pairs through the window.
  logic [LW-1:0] line_i;
  logic          second_row, rows_done, launch_done;
  logic [1:0]    flush_left;
  logic [2:0]    line_mod5;
  logic [1:0]    line_mod3;
  logic [XW-1:0] x;
  logic          missing_row, lines_ready, out_room, hist_room;
  logic          launch_row, launch_flush, launch, row_end;
  logic [LW-1:0] f0_loaded, f2_loaded, f1_loaded, h_loaded;
  logic [LW:0]   need_f0, need_f2;
  logic [5:0]    out_reserved;
  logic [4:0]    hist_reserved;

  assign missing_row = !bypass && (second_row ^ parity);
  assign need_f0     = {1'b0, line_i} + (LW+1)'(3) - (LW+1)'(parity);
  assign need_f2     = {1'b0, line_i} + (LW+1)'(2) - (LW+1)'(parity);
  assign lines_ready = missing_row
                       ? ((f0_loaded == job_lines || {1'b0, f0_loaded} >= need_f0) &&
                          (!full || ((f2_loaded == job_lines || {1'b0, f2_loaded} >= need_f2) &&
                                     (f1_loaded > line_i))) &&
                          (!hist_use || (h_loaded > line_i)))
                       : (f0_loaded > line_i);
  assign out_room     = out_reserved < 6'(OUT_DEPTH);
  assign hist_room    = !(hist_write && missing_row) || (x[1:0] != 2'd3) || (hist_reserved < 5'(HIST_DEPTH));
  assign launch_row   = running && !rows_done && lines_ready && out_room && hist_room;
  assign launch_flush = running && rows_done && (flush_left != 2'd0);
  assign launch       = launch_row || launch_flush;
  assign row_end      = launch_row && (x == XW'(WORDS - 1));
  assign launch_done  = rows_done && (flush_left == 2'd0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      line_i     <= '0;
      second_row <= 1'b0;
      rows_done  <= 1'b1;
      flush_left <= '0;
      line_mod5  <= '0;
      line_mod3  <= '0;
      x          <= '0;
    end else if (begin_job) begin
      line_i     <= '0;
      second_row <= 1'b0;
      rows_done  <= 1'b0;
      flush_left <= 2'd2;
      line_mod5  <= '0;
      line_mod3  <= '0;
      x          <= '0;
    end else if (launch_flush) begin
      flush_left <= flush_left - 2'd1;
    end else if (launch_row) begin
      x <= row_end ? '0 : x + 1'b1;
      if (row_end) begin
        if (bypass || second_row) begin
          line_i     <= line_i + 1'b1;
          second_row <= 1'b0;
          line_mod5  <= (line_mod5 == 3'd4) ? 3'd0 : line_mod5 + 3'd1;
          line_mod3  <= (line_mod3 == 2'd2) ? 2'd0 : line_mod3 + 2'd1;
          rows_done  <= (line_i + 1'b1 == job_lines);
        end else begin
          second_row <= 1'b1;
        end
      end
    end

  // LINE PLACES
  // F0 line l sits in buffer l mod 5, F-2 line l in l mod 3, F-1 and history
  // line l in l mod 2. A line outside the field takes the nearest inside it.
  logic          above_one, above_two, below_one, below_two;
  logic [2:0]    sel_a3, sel_a, sel_b, sel_b3;
  logic [1:0]    sel_a2, sel_b2;
  logic [LW-1:0] release_f0, release_f2;

  assign above_one = (line_i == '0);
  assign above_two = (line_i <= LW'(1));
  assign below_one = (line_i == LW'(FIELD_LINES - 1));
  assign below_two = (line_i >= LW'(FIELD_LINES - 2));

  always_comb begin
    if (!missing_row) begin
      sel_a3 = line_mod5;
      sel_a  = line_mod5;
      sel_b  = line_mod5;
      sel_b3 = line_mod5;
      sel_a2 = line_mod3;
      sel_b2 = line_mod3;
    end else if (!parity) begin
      sel_a3 = above_one ? 3'd0 : ring5(line_mod5, -1);
      sel_a  = line_mod5;
      sel_b  = below_one ? LAST_F0_BUFFER : ring5(line_mod5, 1);
      sel_b3 = below_two ? LAST_F0_BUFFER : ring5(line_mod5, 2);
      sel_a2 = line_mod3;
      sel_b2 = below_one ? LAST_F2_BUFFER : ring3(line_mod3, 1);
    end else begin
      sel_a3 = above_two ? 3'd0 : ring5(line_mod5, -2);
      sel_a  = above_one ? 3'd0 : ring5(line_mod5, -1);
      sel_b  = line_mod5;
      sel_b3 = below_one ? LAST_F0_BUFFER : ring5(line_mod5, 1);
      sel_a2 = above_one ? 2'd0 : ring3(line_mod3, -1);
      sel_b2 = line_mod3;
    end
  end

  // Lines below the release are read by no later row.
  always_comb begin
    if (bypass)
      release_f0 = line_i;
    else if (parity && !second_row)
      release_f0 = above_two ? '0 : line_i - LW'(2);
    else
      release_f0 = above_one ? '0 : line_i - LW'(1);
    release_f2 = (parity && !second_row && !above_one) ? line_i - LW'(1) : line_i;
  end

  // ISSUE REGISTER
  // The buffers are read one clock after the launch decision, which keeps the
  // readiness compares off the read enables of all 22 blocks. A released
  // buffer cannot be refilled that soon, because its next line still needs a
  // command, a grant and a write register.
  logic          issue, issue_real, issue_pass, issue_hist_row;
  logic          issue_first, issue_second, issue_last, issue_penult;
  logic [XW-1:0] issue_x;
  logic [2:0]    issue_sel_a3, issue_sel_a, issue_sel_b, issue_sel_b3;
  logic [1:0]    issue_sel_a2, issue_sel_b2;
  logic          issue_sel_line;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) issue <= 1'b0;
    else        issue <= launch && !job_abort;

  always_ff @(posedge clk) begin
    issue_real     <= launch_row;
    issue_pass     <= !missing_row;
    issue_hist_row <= hist_write && missing_row;
    issue_first    <= (x == '0);
    issue_second   <= (x == XW'(1));
    issue_last     <= (x == XW'(WORDS - 1));
    issue_penult   <= (x == XW'(WORDS - 2));
    issue_x        <= x;
    issue_sel_a3   <= sel_a3;
    issue_sel_a    <= sel_a;
    issue_sel_b    <= sel_b;
    issue_sel_b3   <= sel_b3;
    issue_sel_a2   <= sel_a2;
    issue_sel_b2   <= sel_b2;
    issue_sel_line <= line_i[0];
  end

  // CLOCK GATES
  // Each enable is copied so that no copy drives more than a share of the
  // group. The copies are kept apart in synthesis, and the wrapper's own
  // enable output is never registered again.
  logic       datapath_busy, arith_on, motion_on;
  logic [3:0] arith_gate_en, gclk_arith, gen_arith;
  logic [1:0] motion_gate_en, gclk_motion, gen_motion;

  assign datapath_busy = running && !(launch_done && out_reserved == '0);
  assign arith_on      = !job_abort && (job_start || pending || datapath_busy);
  assign motion_on     = arith_on && (job_start ? start_motion : next_motion);

  for (genvar c = 0; c < 4; c++) begin : arith_gate
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) arith_gate_en[c] <= 1'b0;
      else        arith_gate_en[c] <= arith_on;

    vpu_clk_gate gate (
      .clk, .en(arith_gate_en[c]), .test_en,
      .gclk(gclk_arith[c]), .gen(gen_arith[c]));
  end

  for (genvar c = 0; c < 2; c++) begin : motion_gate
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) motion_gate_en[c] <= 1'b0;
      else        motion_gate_en[c] <= motion_on;

    vpu_clk_gate gate (
      .clk, .en(motion_gate_en[c]), .test_en,
      .gclk(gclk_motion[c]), .gen(gen_motion[c]));
  end

  // LINE PREFETCH
  logic [159:0] f0_rdata;
  logic [95:0]  f2_rdata;
  logic [63:0]  f1_rdata, h_rdata;
  logic [31:0]  f0_unused_rdata, h_unused_rdata;
  logic         hr_cmd_valid, hr_cmd_ready;
  logic [23:0]  hr_cmd_addr;
  logic [8:0]   hr_cmd_len;
  logic [LW-1:0] f0_unused_loaded, h_unused_loaded;

  deint_reader #(
    .WORDS0(WORDS), .STRIDE0(LINE_STRIDE), .NBUF0(F0_BUFFERS),
    .WORDS1(WORDS), .STRIDE1(LINE_STRIDE), .NBUF1(0),
    .LINES(V_ACTIVE)
  ) f0_reader (
    .clk, .rst_n,
    .gclk0(gclk_arith[0]), .gen0(gen_arith[0]), .gclk1(1'b0), .gen1(1'b0),
    .start(begin_job), .abort(job_abort),
    .base0(next_f0_base), .base1('0),
    .count0(begin_f0_lines), .count1('0), .lead(1'b0),
    .release0(release_f0), .release1('0),
    .loaded0(f0_loaded), .loaded1(f0_unused_loaded),
    .re(issue), .raddr0(issue_x), .raddr1(issue_x),
    .rdata0(f0_rdata), .rdata1(f0_unused_rdata),
    .cmd_valid(f0_cmd_valid), .cmd_ready(f0_cmd_ready),
    .cmd_addr(f0_cmd_addr), .cmd_len(f0_cmd_len),
    .rd_valid(f0_rd_valid), .rd_ready(f0_rd_ready), .rd_data(f0_rd_data));

  // F-2 line b is fetched ahead of F-1 line i when F0 is the top field.
  deint_reader #(
    .WORDS0(WORDS), .STRIDE0(LINE_STRIDE), .NBUF0(F2_BUFFERS),
    .WORDS1(WORDS), .STRIDE1(LINE_STRIDE), .NBUF1(F1_BUFFERS),
    .LINES(V_ACTIVE)
  ) fp_reader (
    .clk, .rst_n,
    .gclk0(gclk_motion[0]), .gen0(gen_motion[0]), .gclk1(gclk_arith[1]), .gen1(gen_arith[1]),
    .start(begin_job), .abort(job_abort),
    .base0(next_f2_base), .base1(next_f1_base),
    .count0(begin_fp_lines), .count1(begin_fp_lines), .lead(!next_parity),
    .release0(release_f2), .release1(line_i),
    .loaded0(f2_loaded), .loaded1(f1_loaded),
    .re(issue), .raddr0(issue_x), .raddr1(issue_x),
    .rdata0(f2_rdata), .rdata1(f1_rdata),
    .cmd_valid(fp_cmd_valid), .cmd_ready(fp_cmd_ready),
    .cmd_addr(fp_cmd_addr), .cmd_len(fp_cmd_len),
    .rd_valid(fp_rd_valid), .rd_ready(fp_rd_ready), .rd_data(fp_rd_data));

  deint_reader #(
    .WORDS0(HIST_WORDS), .STRIDE0(HIST_STRIDE), .NBUF0(2),
    .WORDS1(HIST_WORDS), .STRIDE1(HIST_STRIDE), .NBUF1(0),
    .LINES(V_ACTIVE)
  ) hist_reader (
    .clk, .rst_n,
    .gclk0(gclk_motion[1]), .gen0(gen_motion[1]), .gclk1(1'b0), .gen1(1'b0),
    .start(begin_job), .abort(job_abort),
    .base0(next_hist_base), .base1('0),
    .count0(begin_hist_lines), .count1('0), .lead(1'b0),
    .release0(line_i), .release1('0),
    .loaded0(h_loaded), .loaded1(h_unused_loaded),
    .re(issue), .raddr0(HXW'(issue_x >> 2)), .raddr1(HXW'(issue_x >> 2)),
    .rdata0(h_rdata), .rdata1(h_unused_rdata),
    .cmd_valid(hr_cmd_valid), .cmd_ready(hr_cmd_ready),
    .cmd_addr(hr_cmd_addr), .cmd_len(hr_cmd_len),
    .rd_valid(hi_rd_valid), .rd_ready(hi_rd_ready), .rd_data(hi_rd_data));

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_reader_outputs;
  assign unused_reader_outputs = ^{f0_unused_rdata, f0_unused_loaded, h_unused_loaded, h_unused_rdata};
  /* verilator lint_on UNUSEDSIGNAL */

  // ARITHMETIC
  logic        pipe_valid, hist_push;
  logic [31:0] pipe_data, hist_word;

  deint_arith arith (
    .rst_n, .abort(job_abort),
    .gclk_arith(gclk_arith[3:1]), .gen_arith(gen_arith[3:1]),
    .gclk_motion, .gen_motion,
    .motion_job(motion), .intra_job, .di_mode, .hist_use,
    .ksy, .koy, .ksc, .koc, .coring, .gain, .vtap, .vtap_outer, .edge_margin,
    .launch(issue), .launch_real(issue_real), .launch_pass(issue_pass),
    .launch_first(issue_first), .launch_second(issue_second),
    .launch_last(issue_last), .launch_penult(issue_penult),
    .launch_hist_row(issue_hist_row), .launch_hist_pair(issue_x[1:0]),
    .launch_sel_a3(issue_sel_a3), .launch_sel_a(issue_sel_a), .launch_sel_b(issue_sel_b),
    .launch_sel_b3(issue_sel_b3), .launch_sel_a2(issue_sel_a2), .launch_sel_b2(issue_sel_b2),
    .launch_sel_w(issue_sel_line), .launch_sel_h(issue_sel_line),
    .f0_rdata, .f2_rdata, .f1_rdata, .h_rdata,
    .out_valid(pipe_valid), .out_data(pipe_data),
    .hist_valid(hist_push), .hist_data(hist_word));

  // OUTPUT FIFO
  logic out_empty, out_pop;

  assign out_valid = !out_empty;
  assign out_pop   = out_valid && out_ready;

  deint_fifo #(.WIDTH(32), .DEPTH(OUT_DEPTH)) out_fifo (
    .clk, .rst_n, .clear(job_abort),
    .push(pipe_valid), .push_data(pipe_data),
    .pop(out_pop), .head(out_data), .empty(out_empty));

  // A launch reserves its FIFO entry, so the pipeline never has to stall.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) out_reserved <= '0;
    else if (job_abort) out_reserved <= '0;
    else out_reserved <= out_reserved + 6'(launch_row) - 6'(out_pop);

  // HISTORY WRITE DATA
  logic hist_empty, hist_pop, hist_launch;

  assign hi_wr_valid = !hist_empty;
  assign hist_pop    = hi_wr_valid && hi_wr_ready;
  assign hist_launch = launch_row && hist_write && missing_row && (x[1:0] == 2'd3);

  deint_fifo #(.WIDTH(32), .DEPTH(HIST_DEPTH)) hist_fifo (
    .clk, .rst_n, .clear(job_abort),
    .push(hist_push), .push_data(hist_word),
    .pop(hist_pop), .head(hi_wr_data), .empty(hist_empty));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) hist_reserved <= '0;
    else if (job_abort) hist_reserved <= '0;
    else hist_reserved <= hist_reserved + 5'(hist_launch) - 5'(hist_pop);

  // HISTORY WRITE COMMANDS
  // A burst is commanded only once all its words are in the bridge.
  logic [9:0]     hw_backlog;
  logic [LW-1:0]  hw_line;
  logic [23:0]    hw_line_addr, hw_addr;
  logic [HCW-1:0] hw_left;
  logic [8:0]     hw_len, hw_block_room;
  logic           hw_cmd_valid, hw_accept, hw_line_end;
  logic [7:0]     hw_outstanding;
  logic           hist_done;

  assign hw_block_room = 9'd256 - {1'b0, hw_addr[7:0]};
  assign hw_len        = (32'(hw_left) < 32'(hw_block_room)) ? 9'(hw_left) : hw_block_room;
  assign hw_cmd_valid  = running && hist_write && (hw_line != LW'(FIELD_LINES)) && (hw_backlog >= 10'(hw_len));
  assign hw_accept     = hw_cmd_valid && hi_cmd_ready;
  assign hw_line_end   = (hw_left == HCW'(hw_len));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hw_backlog     <= '0;
      hw_line        <= '0;
      hw_line_addr   <= '0;
      hw_addr        <= '0;
      hw_left        <= '0;
      hw_outstanding <= '0;
    end else if (job_abort) begin
      hw_backlog     <= '0;
      hw_outstanding <= '0;
    end else if (begin_job) begin
      hw_backlog     <= '0;
      hw_line        <= '0;
      hw_line_addr   <= next_hist_base;
      hw_addr        <= next_hist_base;
      hw_left        <= HCW'(HIST_WORDS);
      hw_outstanding <= '0;
    end else begin
      hw_backlog     <= hw_backlog + 10'(hist_pop) - (hw_accept ? 10'(hw_len) : 10'd0);
      hw_outstanding <= hw_outstanding + 8'(hw_accept) - 8'(hi_wr_ack);
      if (hw_accept) begin
        if (hw_line_end) begin
          hw_line      <= hw_line + 1'b1;
          hw_line_addr <= hw_line_addr + 24'(HIST_STRIDE);
          hw_addr      <= hw_line_addr + 24'(HIST_STRIDE);
          hw_left      <= HCW'(HIST_WORDS);
        end else begin
          hw_addr <= hw_addr + 24'(hw_len);
          hw_left <= hw_left - HCW'(hw_len);
        end
      end
    end

  assign hist_done = running && hist_write && (hw_line == LW'(FIELD_LINES)) && (hw_outstanding == '0);

  logic hist_finished;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hist_finished    <= 1'b0;
      job_hist_written <= 1'b0;
    end else begin
      hist_finished    <= !job_abort && !begin_job && (hist_finished || hist_done);
      job_hist_written <= !job_abort && hist_done && !hist_finished;
    end

  assign finish_job = running && launch_done && (out_reserved == '0) && (!hist_write || hist_finished);

  // HISTORY PORT COMMANDS
  assign hi_cmd_valid = hw_cmd_valid || hr_cmd_valid;
  assign hi_cmd_write = hw_cmd_valid;
  assign hi_cmd_addr  = hw_cmd_valid ? hw_addr : hr_cmd_addr;
  assign hi_cmd_len   = hw_cmd_valid ? hw_len : hr_cmd_len;
  assign hr_cmd_ready = hi_cmd_ready && !hw_cmd_valid;

endmodule
