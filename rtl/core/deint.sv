// Motion-adaptive deinterlacer with progressive bypass, two pixels a clock.
module deint #(
  parameter int H_ACTIVE = 1920,
  parameter int V_ACTIVE = 1080
) (
  input  logic        clk,
  input  logic        rst_n,

  // JOB
  input  logic        job_start,
  input  logic [1:0]  job_mode,         // 0 bypass, 1 full, 2 intra
  input  logic        job_parity,
  input  logic        job_hist_valid,
  input  logic [23:0] job_f0_base,
  input  logic [23:0] job_f1_base,
  input  logic [23:0] job_f2_base,
  input  logic [23:0] job_hist_base,
  input  logic [7:0]  job_thresh,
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
  localparam int OUT_DEPTH   = 16;
  localparam int HIST_DEPTH  = 8;

  if (H_ACTIVE % 8 != 0 || V_ACTIVE % 2 != 0 || H_ACTIVE < 32) begin : size_check
    $error("deint needs H_ACTIVE a multiple of 8 from 32 and an even V_ACTIVE");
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

  function automatic logic [1:0] next_buf(input logic [1:0] b);
    return (b == 2'd2) ? 2'd0 : b + 2'd1;
  endfunction

  // JOB ACCEPT
  // A start that arrives while the previous job still counts its history
  // acknowledges is held until they are in, so the two jobs never share a count.
  logic        pending;
  logic [1:0]  next_mode;
  logic        next_parity, next_hist_valid;
  logic [23:0] next_f0_base, next_f1_base, next_f2_base, next_hist_base;
  logic [7:0]  next_thresh;
  logic        running, begin_job, finish_job;

  assign begin_job = pending && !running && !job_abort;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pending <= 1'b0;
    else if (job_abort) pending <= 1'b0;
    else if (job_start) pending <= 1'b1;
    else if (begin_job) pending <= 1'b0;

  always_ff @(posedge clk)
    if (job_start) begin
      next_mode       <= job_mode;
      next_parity     <= job_parity;
      next_hist_valid <= job_hist_valid;
      next_f0_base    <= job_f0_base;
      next_f1_base    <= job_f1_base;
      next_f2_base    <= job_f2_base;
      next_hist_base  <= job_hist_base;
      next_thresh     <= job_thresh;
    end

  logic          bypass, full, parity, hist_use;
  logic [7:0]    thresh;
  logic [LW-1:0] field_lines;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running  <= 1'b0;
      bypass   <= 1'b0;
      full     <= 1'b0;
      parity   <= 1'b0;
      hist_use <= 1'b0;
      thresh   <= '0;
    end else if (job_abort) begin
      running <= 1'b0;
    end else if (begin_job) begin
      running  <= 1'b1;
      bypass   <= (next_mode == 2'd0);
      full     <= (next_mode == 2'd1);
      parity   <= next_parity;
      hist_use <= (next_mode == 2'd1) && next_hist_valid;
      thresh   <= next_thresh;
    end else if (finish_job) begin
      running <= 1'b0;
    end

  assign field_lines = bypass ? LW'(V_ACTIVE) : LW'(FIELD_LINES);

  logic [LW-1:0] begin_f0_lines, begin_fp_lines, begin_hist_lines;

  assign begin_f0_lines   = (next_mode == 2'd0) ? LW'(V_ACTIVE) : LW'(FIELD_LINES);
  assign begin_fp_lines   = (next_mode == 2'd1) ? LW'(FIELD_LINES) : '0;
  assign begin_hist_lines = (next_mode == 2'd1 && next_hist_valid) ? LW'(FIELD_LINES) : '0;

  // ROW SEQUENCE
  // Each row reads F0 lines a and b (equal on a copied row), F-2 at the same
  // lines, and F-1 and history at field line i.
  logic [LW-1:0] row, line_i, line_a, line_b;
  logic [1:0]    buf_a, buf_b;
  logic          pass_row;
  logic [XW-1:0] x;
  logic          launch, row_end;
  logic [LW-1:0] f0_loaded, f2_loaded, f1_loaded, h_loaded;
  logic          rows_left, lines_ready, hist_row, hist_room, out_room;
  logic [4:0]    out_reserved;
  logic [3:0]    hist_reserved;

  assign rows_left   = row != LW'(V_ACTIVE);
  assign hist_row    = full && !pass_row;
  assign lines_ready = (f0_loaded > line_b) &&
                       (!hist_row || ((f2_loaded > line_b) && (f1_loaded > line_i))) &&
                       (!hist_row || !hist_use || (h_loaded > line_i));
  assign out_room    = out_reserved < 5'(OUT_DEPTH);
  assign hist_room   = !hist_row || (x[1:0] != 2'd3) || (hist_reserved < 4'(HIST_DEPTH));
  assign launch      = running && rows_left && lines_ready && out_room && hist_room;
  assign row_end     = launch && (x == XW'(WORDS - 1));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row      <= '0;
      line_i   <= '0;
      line_a   <= '0;
      line_b   <= '0;
      buf_a    <= '0;
      buf_b    <= '0;
      pass_row <= 1'b0;
      x        <= '0;
    end else if (begin_job) begin
      row      <= '0;
      line_i   <= '0;
      line_a   <= '0;
      line_b   <= '0;
      buf_a    <= '0;
      buf_b    <= '0;
      pass_row <= (next_mode == 2'd0) || !next_parity;
      x        <= '0;
    end else if (launch) begin
      x <= row_end ? '0 : x + 1'b1;
      if (row_end) begin
        row <= row + 1'b1;
        if (bypass) begin
          line_i <= line_i + 1'b1;
          line_a <= line_a + 1'b1;
          line_b <= line_a + 1'b1;
          buf_a  <= next_buf(buf_a);
          buf_b  <= next_buf(buf_a);
        end else if (!parity && pass_row) begin
          // top field, copy i to missing i, last line repeated below
          pass_row <= 1'b0;
          if (line_i + 1'b1 < field_lines) begin
            line_b <= line_i + 1'b1;
            buf_b  <= next_buf(buf_a);
          end
        end else if (!parity) begin
          // top field, missing i to copy i + 1
          pass_row <= 1'b1;
          line_i   <= line_i + 1'b1;
          line_a   <= line_i + 1'b1;
          line_b   <= line_i + 1'b1;
          buf_a    <= next_buf(buf_a);
          buf_b    <= next_buf(buf_a);
        end else if (!pass_row) begin
          // bottom field, missing i to copy i
          pass_row <= 1'b1;
          line_a   <= line_b;
          buf_a    <= buf_b;
        end else begin
          // bottom field, copy i to missing i + 1
          pass_row <= 1'b0;
          line_i   <= line_i + 1'b1;
          line_b   <= line_i + 1'b1;
          buf_b    <= next_buf(buf_a);
        end
      end
    end

  // LINE PREFETCH
  logic [95:0] f0_rdata, f2_rdata;
  logic [63:0] f1_rdata, h_rdata;
  logic [31:0] f0_unused_rdata;
  logic        hr_cmd_valid, hr_cmd_ready;
  logic [23:0] hr_cmd_addr;
  logic [8:0]  hr_cmd_len;
  logic [LW-1:0] f0_unused_loaded, h_unused_loaded;
  logic [31:0]   h_unused_rdata;

  deint_reader #(
    .WORDS0(WORDS), .STRIDE0(LINE_STRIDE), .NBUF0(3),
    .WORDS1(WORDS), .STRIDE1(LINE_STRIDE), .NBUF1(0),
    .LINES(V_ACTIVE)
  ) f0_reader (
    .clk, .rst_n,
    .start(begin_job), .abort(job_abort),
    .base0(next_f0_base), .base1('0),
    .count0(begin_f0_lines), .count1('0), .lead(1'b0),
    .release0(line_a), .release1('0),
    .loaded0(f0_loaded), .loaded1(f0_unused_loaded),
    .re(launch), .raddr0(x), .raddr1(x),
    .rdata0(f0_rdata), .rdata1(f0_unused_rdata),
    .cmd_valid(f0_cmd_valid), .cmd_ready(f0_cmd_ready),
    .cmd_addr(f0_cmd_addr), .cmd_len(f0_cmd_len),
    .rd_valid(f0_rd_valid), .rd_ready(f0_rd_ready), .rd_data(f0_rd_data));

  // F-2 line b is fetched ahead of F-1 line i when F0 is the top field.
  deint_reader #(
    .WORDS0(WORDS), .STRIDE0(LINE_STRIDE), .NBUF0(3),
    .WORDS1(WORDS), .STRIDE1(LINE_STRIDE), .NBUF1(2),
    .LINES(V_ACTIVE)
  ) fp_reader (
    .clk, .rst_n,
    .start(begin_job), .abort(job_abort),
    .base0(next_f2_base), .base1(next_f1_base),
    .count0(begin_fp_lines), .count1(begin_fp_lines), .lead(!next_parity),
    .release0(line_a), .release1(line_i),
    .loaded0(f2_loaded), .loaded1(f1_loaded),
    .re(launch), .raddr0(x), .raddr1(x),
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
    .start(begin_job), .abort(job_abort),
    .base0(next_hist_base), .base1('0),
    .count0(begin_hist_lines), .count1('0), .lead(1'b0),
    .release0(line_i), .release1('0),
    .loaded0(h_loaded), .loaded1(h_unused_loaded),
    .re(launch), .raddr0(HXW'(x >> 2)), .raddr1(HXW'(x >> 2)),
    .rdata0(h_rdata), .rdata1(h_unused_rdata),
    .cmd_valid(hr_cmd_valid), .cmd_ready(hr_cmd_ready),
    .cmd_addr(hr_cmd_addr), .cmd_len(hr_cmd_len),
    .rd_valid(hi_rd_valid), .rd_ready(hi_rd_ready), .rd_data(hi_rd_data));

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_reader_outputs;
  assign unused_reader_outputs = ^{f0_unused_rdata, f0_unused_loaded, h_unused_loaded, h_unused_rdata};
  /* verilator lint_on UNUSEDSIGNAL */

  // LAUNCH REGISTER
  // These line up with the read data of the buffers, one clock after launch.
  logic       l_valid, l_pass, l_intra, l_hist_use, l_hist_write, l_hist_last;
  logic [1:0] l_buf_a, l_buf_b, l_h_sel;
  logic       l_line_odd;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) l_valid <= 1'b0;
    else l_valid <= launch && !job_abort;

  always_ff @(posedge clk) begin
    l_pass       <= pass_row;
    l_intra      <= !pass_row && !full;
    l_hist_use   <= hist_row && hist_use;
    l_hist_write <= hist_row;
    l_hist_last  <= (x[1:0] == 2'd3);
    l_buf_a      <= buf_a;
    l_buf_b      <= buf_b;
    l_line_odd   <= line_i[0];
    l_h_sel      <= x[1:0];
  end

  // ARITHMETIC
  logic        pipe_valid, hist_push;
  logic [31:0] pipe_data, hist_word;

  deint_arith arith (
    .clk, .rst_n, .flush(job_abort),
    .in_valid(l_valid), .in_pass(l_pass), .in_intra(l_intra),
    .in_hist_use(l_hist_use), .in_hist_write(l_hist_write), .in_hist_last(l_hist_last),
    .in_a_buf(l_buf_a), .in_b_buf(l_buf_b), .in_w_buf(l_line_odd), .in_h_buf(l_line_odd),
    .in_h_sel(l_h_sel), .thresh,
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
    else out_reserved <= out_reserved + 5'(launch) - 5'(out_pop);

  // HISTORY WRITE DATA
  logic hist_empty, hist_pop, hist_launch;

  assign hi_wr_valid = !hist_empty;
  assign hist_pop    = hi_wr_valid && hi_wr_ready;
  assign hist_launch = launch && hist_row && (x[1:0] == 2'd3);

  deint_fifo #(.WIDTH(32), .DEPTH(HIST_DEPTH)) hist_fifo (
    .clk, .rst_n, .clear(job_abort),
    .push(hist_push), .push_data(hist_word),
    .pop(hist_pop), .head(hi_wr_data), .empty(hist_empty));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) hist_reserved <= '0;
    else if (job_abort) hist_reserved <= '0;
    else hist_reserved <= hist_reserved + 4'(hist_launch) - 4'(hist_pop);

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
  assign hw_cmd_valid  = running && full && (hw_line != LW'(FIELD_LINES)) && (hw_backlog >= 10'(hw_len));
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

  assign hist_done = running && full && (hw_line == LW'(FIELD_LINES)) && (hw_outstanding == '0);

  logic hist_finished;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hist_finished    <= 1'b0;
      job_hist_written <= 1'b0;
    end else begin
      hist_finished    <= !job_abort && !begin_job && (hist_finished || hist_done);
      job_hist_written <= !job_abort && hist_done && !hist_finished;
    end

  assign finish_job = running && !rows_left && (out_reserved == '0) && (!full || hist_finished);

  // HISTORY PORT COMMANDS
  assign hi_cmd_valid = hw_cmd_valid || hr_cmd_valid;
  assign hi_cmd_write = hw_cmd_valid;
  assign hi_cmd_addr  = hw_cmd_valid ? hw_addr : hr_cmd_addr;
  assign hi_cmd_len   = hw_cmd_valid ? hw_len : hr_cmd_len;
  assign hr_cmd_ready = hi_cmd_ready && !hw_cmd_valid;

endmodule
