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

  // job kinds on job_mode, and DI_MODE values
  localparam int BYPASS = 0, FULL = 1, INTRA = 2;
  localparam int ADAPTIVE = 0, WEAVE = 1, INTRA_ONLY = 2, BLEND = 3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  mode;
    logic        parity;
    logic        hist_valid;
    logic        hist_write;      // 0 for a loss job
    logic [15:0] weights;
    logic [11:0] coring;
    logic [7:0]  gain;
    logic [6:0]  vtap;
    logic [9:0]  margin;
  } job_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // JOB
  logic        job_start = 1'b0, job_abort = 1'b0;
  logic [1:0]  job_mode = '0;
  logic        job_parity = 1'b0, job_hist_valid = 1'b0, job_hist_write = 1'b0;
  logic [23:0] job_f0_base = '0, job_f1_base = '0, job_f2_base = '0, job_hist_base = '0, job_buf_base = '0;
  logic [1:0]  job_di_mode = '0;
  logic [15:0] job_weights = 16'h4424;
  logic [11:0] job_coring = 12'd16;
  logic [7:0]  job_gain = 8'd160;
  logic [6:0]  job_vtap = 7'd72;
  logic [9:0]  job_edge = 10'd32;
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
    .clk, .rst_n, .test_en(1'b0),
    .job_start, .job_mode, .job_parity, .job_hist_valid, .job_hist_write,
    .job_f0_base, .job_f1_base, .job_f2_base, .job_hist_base,
    .job_di_mode, .job_weights, .job_coring, .job_gain, .job_vtap, .job_edge,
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
  logic [31:0] hist_in [FIELD_LINES][HIST_STRIDE];
  logic [31:0] hist_expect [FIELD_LINES][HIST_STRIDE];
  logic [31:0] frame_expect [V_ACTIVE][WORDS];

  // The lines around a missing row, with four samples of edge repeat at each
  // end, so the arithmetic below needs no clipping of its own.
  localparam int PAD = 4;
  localparam int A3 = 0, A = 1, B = 2, B3 = 3, A2 = 4, B2 = 5, W = 6;
  int row_luma [7][H_ACTIVE + 2*PAD];
  int row_chroma [7][2][WORDS + 2*PAD];

  int same_luma [H_ACTIVE], opposite_luma [H_ACTIVE];
  int same_chroma [WORDS], opposite_chroma [WORDS];
  int blend_factor [H_ACTIVE], direction [H_ACTIVE], intra_luma [H_ACTIVE];
  int refused [H_ACTIVE];       // direction that beat the margin outside the range, else 0

  // Coverage of the arithmetic, counted where the value reaches the output.
  // A case can require some of these so that its picture is shown to reach
  // the rule it is named after at every raster.
  localparam int COV_DIRECTION   = 0;   // five counts, direction -2 to 2 taken (0 is the filter)
  localparam int COV_TIE         = 5;   // taken direction tied with another
  localparam int COV_TIE_VERTICAL = 6;  // direction missed the margin by exactly nothing
  localparam int COV_OUTSIDE_DIR = 7;   // direction beat the margin, average outside its vertical neighbours
  localparam int COV_CLAMP_TAP   = 8;   // filter result outside its vertical neighbours
  localparam int COV_NEGATIVE    = 9;   // filter result below zero
  localparam int COV_CHROMA_DIR  = 10;  // chroma took a whole-sample direction
  localparam int COV_CHROMA_HALF = 11;  // luma direction -1 or 1, chroma on the filter
  localparam int COV_SPLIT_EVEN  = 12;  // direction +-2 on pixel 2q only
  localparam int COV_SPLIT_ODD   = 13;  // direction +-2 on pixel 2q + 1 only
  localparam int COV_BORDER_DIR  = 14;  // direction taken with a window past the line end
  localparam int COV_PROTECT     = 15;  // opposite term with no same-parity term
  localparam int COV_CAPPED      = 16;  // opposite term above twice the same-parity term
  localparam int COV_OPEN        = 17;  // opposite term below that limit
  localparam int COV_CORED       = 18;  // motion removed by coring
  localparam int COV_ABOVE_CORING = 19;
  localparam int COV_MID         = 20;  // blend factor from 1 to 14
  localparam int COV_FULL        = 21;  // history value 15, blend factor 16
  localparam int COV_DECAY       = 22;  // decayed history above the motion
  localparam int COV_COUNT       = 35;

  // Range test of the direction. A refusal counts only where the filter
  // differs from the direction's average limited to range, and a taken
  // average at a range end only where it differs from the filter, so a rule
  // without the test, or with an open range, changes the frame there.
  localparam int COV_ABOVE       = 23;  // refused, average above the range
  localparam int COV_BELOW       = 24;  // refused, average below the range
  localparam int COV_REFUSED_EVEN = 25;
  localparam int COV_REFUSED_ODD = 26;
  localparam int COV_REFUSED_LEFT = 27;  // refused with a window past the line start
  localparam int COV_REFUSED_RIGHT = 28;
  localparam int COV_AT_MIN      = 29;  // taken, average equal to the lower neighbour
  localparam int COV_AT_MAX      = 30;
  localparam int COV_RUNNER_UP   = 31;  // refused, another direction in range also beats the margin
  localparam int COV_TIE_REFUSED = 32;  // refused, a direction of equal cost lies in range
  localparam int COV_CHROMA_REFUSED = 33;  // direction -2 or 2 refused on pixel 2q, chroma on the filter
  localparam int COV_CHROMA_ODD  = 34;  // as above, with -2 or 2 taken on pixel 2q + 1

  int coverage [COV_COUNT];

  string coverage_name [COV_COUNT] = '{
    "direction -2", "direction -1", "the filter", "direction 1", "direction 2",
    "a tie between directions", "a tie with vertical", "a direction refused outside the range",
    "a filter value limited to range", "a negative filter value", "a chroma direction",
    "chroma on the filter after direction -1 or 1", "a pair split with -2 or 2 on the even pixel",
    "a pair split with -2 or 2 on the odd pixel", "a direction at the line end",
    "an opposite term without same-parity motion", "an opposite term at its limit",
    "an opposite term under its limit", "motion removed by coring", "motion above the coring",
    "a blend factor from 1 to 14", "a blend factor of 16", "a decayed history above the motion",
    "a direction refused above the range", "a direction refused below the range",
    "a direction refused on pixel 2q", "a direction refused on pixel 2q + 1",
    "a direction refused at the line start", "a direction refused at the line end",
    "a direction taken at the lower range end", "a direction taken at the upper range end",
    "a refused direction with a direction in range behind it",
    "a refused direction tied with a direction in range", "chroma on the filter after a refused -2 or 2",
    "chroma on the filter with -2 or 2 taken on the odd pixel only"};

  function automatic int sample(logic [31:0] word, int s);
    return int'(word[31 - 8*s -: 8]);
  endfunction

  function automatic int clip(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic int maximum(int x, int y);
    return (x > y) ? x : y;
  endfunction

  function automatic int minimum(int x, int y);
    return (x < y) ? x : y;
  endfunction

  function automatic int distance(int x, int y);
    return (x > y) ? x - y : y - x;
  endfunction

  function automatic int nibble(int line, int pixel);
    return int'(hist_in[line][pixel / 8][4*(pixel % 8) +: 4]);
  endfunction

  function automatic int mix(int w, int intra, int k);
    return (w * (16 - k) + intra * k + 8) >> 4;
  endfunction

  function automatic int vertical_filter(int a3, int a, int b, int b3, int tap);
    return (tap * (a + b) + (64 - tap) * (a3 + b3) + 64) >>> 7;
  endfunction

  // luma of pixel x and chroma of pair q on a line of the row, edge repeated
  function automatic int y(int line, int x);
    return row_luma[line][x + PAD];
  endfunction

  function automatic int c(int line, int component, int q);
    return row_chroma[line][component][q + PAD];
  endfunction

  // F0, F-1 or F-2 lines of missing row i, edge repeat on lines and samples
  task automatic load_row(int parity, int i);
    int fields [7] = '{0, 0, 0, 0, 2, 2, 1};
    int lines [7];
    int above;
    above = parity ? i - 1 : i;
    lines = '{above - 1, above, above + 1, above + 2, above, above + 1, i};
    for (int t = 0; t < 7; t++) begin
      int l;
      l = clip(lines[t], 0, FIELD_LINES - 1);
      for (int x = -PAD; x < H_ACTIVE + PAD; x++) begin
        int p;
        logic [31:0] word;
        p = clip(x, 0, H_ACTIVE - 1);
        word = (fields[t] == 0) ? f0[l][p >> 1] : (fields[t] == 1) ? f1[l][p >> 1] : f2[l][p >> 1];
        row_luma[t][x + PAD] = sample(word, (p & 1) ? 2 : 0);
      end
      for (int q = -PAD; q < WORDS + PAD; q++) begin
        int p;
        logic [31:0] word;
        p = clip(q, 0, WORDS - 1);
        word = (fields[t] == 0) ? f0[l][p] : (fields[t] == 1) ? f1[l][p] : f2[l][p];
        row_chroma[t][0][q + PAD] = sample(word, 1);
        row_chroma[t][1][q + PAD] = sample(word, 3);
      end
    end
  endtask

  task automatic count(int item, logic condition);
    if (condition) coverage[item]++;
  endtask

  task automatic motion_row(job_t job, int i);
    int ksy, koy, ksc, koc;
    ksy = int'(job.weights[3:0]) * int'(job.weights[11:8]);
    koy = int'(job.weights[7:4]) * int'(job.weights[11:8]);
    ksc = int'(job.weights[3:0]) * int'(job.weights[15:12]);
    koc = int'(job.weights[7:4]) * int'(job.weights[15:12]);

    // per-sample terms
    for (int x = 0; x < H_ACTIVE; x++) begin
      same_luma[x] = maximum(distance(y(A, x), y(A2, x)), distance(y(B, x), y(B2, x)));
      opposite_luma[x] = maximum(0, maximum(y(W, x) - maximum(y(A, x), y(B, x)),
                                            minimum(y(A, x), y(B, x)) - y(W, x)));
    end
    for (int q = 0; q < WORDS; q++) begin
      same_chroma[q] = 0;
      opposite_chroma[q] = 0;
      for (int k = 0; k < 2; k++) begin
        same_chroma[q] += maximum(distance(c(A, k, q), c(A2, k, q)), distance(c(B, k, q), c(B2, k, q)));
        opposite_chroma[q] += maximum(0, maximum(c(W, k, q) - maximum(c(A, k, q), c(B, k, q)),
                                                 minimum(c(A, k, q), c(B, k, q)) - c(W, k, q)));
      end
    end

    // windows, weights, coring, gain and history
    for (int x = 0; x < H_ACTIVE; x++) begin
      int sy, oy, sc, oc, same, opposite, motion, excess, m4, h, hn;
      sy = 0;
      oy = 0;
      sc = 0;
      oc = 0;
      for (int j = -2; j <= 2; j++) begin
        sy += same_luma[clip(x + j, 0, H_ACTIVE - 1)];
        oy += opposite_luma[clip(x + j, 0, H_ACTIVE - 1)];
        sc += same_chroma[clip((x >> 1) + j, 0, WORDS - 1)];
        oc += opposite_chroma[clip((x >> 1) + j, 0, WORDS - 1)];
      end
      same     = ksy * sy + ksc * sc;
      opposite = koy * oy + koc * oc;
      motion   = (same + minimum(opposite, 2 * same)) >> 6;
      excess   = maximum(0, motion - int'(job.coring));
      m4       = minimum(15, (excess * int'(job.gain) + 128) >> 8);
      h        = job.hist_valid ? nibble(i, x) : 0;
      hn       = maximum(m4, maximum(h - 1, 0));
      hist_expect[i][x / 8][4*(x % 8) +: 4] = 4'(hn);
      blend_factor[x] = (hn == 15) ? 16 : hn;

      count(COV_PROTECT, same == 0 && opposite > 0);
      count(COV_CAPPED, same > 0 && opposite > 2 * same);
      count(COV_OPEN, opposite > 0 && opposite < 2 * same);
      count(COV_CORED, motion > 0 && excess == 0);
      count(COV_ABOVE_CORING, excess > 0);
      count(COV_MID, hn > 0 && hn < 15);
      count(COV_FULL, hn == 15);
      count(COV_DECAY, h - 1 > m4);
    end
  endtask

  function automatic int direction_average(int x, int d);
    return (y(A, x + d) + y(B, x - d) + 1) >> 1;
  endfunction

  task automatic intra_row(job_t job);
    int order [4] = '{-1, 1, -2, 2};
    for (int x = 0; x < H_ACTIVE; x++) begin
      int cost [5];
      int best, ties, v, low, high, filtered, average;
      logic beats, in_range, taken, runner_up, tie_in_range;
      for (int d = -2; d <= 2; d++) begin
        cost[d + 2] = 0;
        for (int t = -1; t <= 1; t++) cost[d + 2] += distance(y(A, x + d + t), y(B, x - d + t));
      end
      best = order[0];
      for (int n = 1; n < 4; n++)
        if (cost[order[n] + 2] < cost[best + 2]) best = order[n];
      ties = 0;
      for (int n = 0; n < 4; n++)
        if (cost[order[n] + 2] == cost[best + 2]) ties++;
      low      = minimum(y(A, x), y(B, x));
      high     = maximum(y(A, x), y(B, x));
      v        = (y(A, x + best) + y(B, x - best) + 1) >> 1;
      beats    = (cost[best + 2] + int'(job.margin) < cost[2]);
      in_range = (v >= low && v <= high);
      taken    = beats && in_range;
      if (!taken) v = vertical_filter(y(A3, x), y(A, x), y(B, x), y(B3, x), int'(job.vtap));
      intra_luma[x] = clip(v, low, high);
      direction[x] = taken ? best : 0;
      refused[x] = (beats && !in_range) ? best : 0;

      // directions in range behind a refused one
      filtered = clip(vertical_filter(y(A3, x), y(A, x), y(B, x), y(B3, x), int'(job.vtap)), low, high);
      average = direction_average(x, best);
      runner_up = 1'b0;
      tie_in_range = 1'b0;
      for (int n = 0; n < 4; n++) begin
        int other;
        other = direction_average(x, order[n]);
        if (order[n] != best && other >= low && other <= high && other != filtered) begin
          if (cost[order[n] + 2] + int'(job.margin) < cost[2]) runner_up = 1'b1;
          if (cost[order[n] + 2] == cost[best + 2]) tie_in_range = 1'b1;
        end
      end

      if (blend_factor[x] > 0 && job.mode != BLEND) begin
        count(COV_DIRECTION + direction[x] + 2, 1'b1);
        count(COV_TIE, taken && ties > 1);
        count(COV_TIE_VERTICAL, cost[best + 2] + int'(job.margin) == cost[2] && cost[2] > 0);
        count(COV_OUTSIDE_DIR, beats && !in_range);
        count(COV_CLAMP_TAP, !taken && v != intra_luma[x]);
        count(COV_NEGATIVE, !taken && v < 0);
        count(COV_BORDER_DIR, taken && (x - maximum(best, -best) - 1 < 0 || x + maximum(best, -best) + 1 > H_ACTIVE - 1));
        if (refused[x] != 0 && clip(average, low, high) != filtered) begin
          count(COV_ABOVE, average > high);
          count(COV_BELOW, average < low);
          count(COV_REFUSED_EVEN, x % 2 == 0);
          count(COV_REFUSED_ODD, x % 2 == 1);
          count(COV_REFUSED_LEFT, x - maximum(best, -best) - 1 < 0);
          count(COV_REFUSED_RIGHT, x + maximum(best, -best) + 1 > H_ACTIVE - 1);
        end
        count(COV_AT_MIN, taken && low < high && average == low && average != filtered);
        count(COV_AT_MAX, taken && low < high && average == high && average != filtered);
        count(COV_RUNNER_UP, refused[x] != 0 && runner_up);
        count(COV_TIE_REFUSED, refused[x] != 0 && tie_in_range);
      end
    end
  endtask

  // Chroma follows the luma direction of the even pixel of its pair.
  function automatic int intra_chroma(job_t job, int q, int component);
    return chroma_along(job, q, component, direction[2*q]);
  endfunction

  function automatic int chroma_along(job_t job, int q, int component, int d);
    int v;
    if (d == 2 || d == -2)
      v = (c(A, component, q + d / 2) + c(B, component, q - d / 2) + 1) >> 1;
    else
      v = vertical_filter(c(A3, component, q), c(A, component, q), c(B, component, q), c(B3, component, q),
                          int'(job.vtap));
    return clip(v, minimum(c(A, component, q), c(B, component, q)), maximum(c(A, component, q), c(B, component, q)));
  endfunction

  task automatic missing_row(job_t job, int i, int r);
    load_row(int'(job.parity), i);
    if (job.kind == FULL && (job.mode == ADAPTIVE || job.mode == BLEND))
      motion_row(job, i);
    else
      for (int x = 0; x < H_ACTIVE; x++) blend_factor[x] = (job.kind == FULL && job.mode == WEAVE) ? 0 : 16;
    intra_row(job);

    for (int q = 0; q < WORDS; q++) begin
      int out [4];
      int kc, even, odd;
      even = blend_factor[2*q];
      odd  = blend_factor[2*q + 1];
      kc = maximum(even, odd);
      for (int s = 0; s < 4; s++) begin
        int weave, intra, k;
        weave = (job.kind != FULL) ? 0 : (s == 0) ? y(W, 2*q) : (s == 2) ? y(W, 2*q + 1) : c(W, s / 2, q);
        intra = (s == 0) ? intra_luma[2*q] : (s == 2) ? intra_luma[2*q + 1] : intra_chroma(job, q, s / 2);
        k     = (s == 0) ? even : (s == 2) ? odd : kc;
        out[s] = (job.mode == BLEND) ? ((s % 2 == 0) ? 16 + 13 * k : 128) : mix(weave, intra, k);
      end
      if (kc > 0 && job.mode != BLEND) begin
        count(COV_CHROMA_DIR, direction[2*q] == 2 || direction[2*q] == -2);
        count(COV_CHROMA_HALF, direction[2*q] == 1 || direction[2*q] == -1);
        count(COV_SPLIT_EVEN, (direction[2*q] == 2 || direction[2*q] == -2) && direction[2*q + 1] != direction[2*q]);
        count(COV_SPLIT_ODD, (direction[2*q + 1] == 2 || direction[2*q + 1] == -2) && direction[2*q + 1] != direction[2*q]);
        for (int k = 0; k < 2; k++) begin
          count(COV_CHROMA_REFUSED, (refused[2*q] == 2 || refused[2*q] == -2) &&
                                    chroma_along(job, q, k, refused[2*q]) != chroma_along(job, q, k, 0));
          count(COV_CHROMA_ODD, refused[2*q] != 0 && (direction[2*q + 1] == 2 || direction[2*q + 1] == -2) &&
                                chroma_along(job, q, k, direction[2*q + 1]) != chroma_along(job, q, k, 0));
        end
      end
      frame_expect[r][q] = {8'(out[0]), 8'(out[1]), 8'(out[2]), 8'(out[3])};
    end
  endtask

  task automatic golden(job_t job);
    for (int n = 0; n < COV_COUNT; n++) coverage[n] = 0;
    for (int l = 0; l < FIELD_LINES; l++)
      for (int k = 0; k < HIST_STRIDE; k++) hist_expect[l][k] = hist_in[l][k];
    for (int r = 0; r < V_ACTIVE; r++) begin
      if (job.kind == BYPASS)
        for (int q = 0; q < WORDS; q++) frame_expect[r][q] = f0[r][q];
      else if (r % 2 == int'(job.parity))
        for (int q = 0; q < WORDS; q++) frame_expect[r][q] = f0[r / 2][q];
      else
        missing_row(job, (r - 1 + int'(job.parity)) / 2, r);
    end
  endtask

  // PICTURES
  localparam int PIC_RANDOM  = 0;   // F-2 and F-1 near F0 by spreads from 0 to 128
  localparam int PIC_STILL   = 1;   // F-2 and F-1 within a few codes of F0
  localparam int PIC_DIAGONAL = 2;  // edges at direction argument, moving by three pixels
  localparam int PIC_TIE     = 3;   // periodic edges whose best directions tie, variant argument
  localparam int PIC_LINES   = 4;   // horizontal lines two field lines thick, flat if argument is 1
  localparam int PIC_THIN    = 5;   // still picture with thin lines in F-1 only
  localparam int PIC_COMB    = 6;   // edges of F-1 moved, F-2 near F0
  localparam int PIC_EXTREME = 7;   // F0 at 0 against F-1 and F-2 at 255 in blocks
  localparam int PIC_NARROW  = 8;   // steep lines, argument 0 and 1 one pixel, 2 and 3 two, odd dark

  int step_luma [H_ACTIVE + 8 * V_ACTIVE + 32];
  int step_cb [WORDS + 4 * V_ACTIVE + 16];
  int step_cr [WORDS + 4 * V_ACTIVE + 16];

  function automatic logic [31:0] pack(int y0, int cb, int y1, int cr);
    return {8'(clip(y0, 0, 255)), 8'(clip(cb, 0, 255)), 8'(clip(y1, 0, 255)), 8'(clip(cr, 0, 255))};
  endfunction

  function automatic logic [31:0] near_word(logic [31:0] word, int spread);
    logic [31:0] result;
    for (int s = 0; s < 4; s++)
      result[8*s +: 8] = 8'(clip(int'(word[8*s +: 8]) + int'($urandom_range(2 * spread)) - spread, 0, 255));
    return result;
  endfunction

  // Levels change every three to eight samples by at least 48 codes, so
  // every step is an edge that beats vertical by more than the reset margin.
  task automatic make_steps();
    int level, run;
    level = $urandom_range(255);
    run = 0;
    for (int n = 0; n < $size(step_luma); n++) begin
      if (run == 0) begin
        level = (level + 48 + $urandom_range(160)) % 256;
        run = 3 + $urandom_range(5);
      end
      step_luma[n] = level;
      run--;
    end
    for (int n = 0; n < $size(step_cb); n++) begin
      if (n % 3 == 0) begin
        step_cb[n] = $urandom_range(255);
        step_cr[n] = $urandom_range(255);
      end else begin
        step_cb[n] = step_cb[n - 1];
        step_cr[n] = step_cr[n - 1];
      end
    end
  endtask

  // F0 line l is the step profile moved by 2 d pixels a line, so the best
  // direction between two lines is d. Chroma moves by d pairs a line.
  function automatic logic [31:0] diagonal_word(int d, int l, int q, int motion);
    int base, chroma_base;
    base = 2*q + 2*d*l + motion + 4*V_ACTIVE + 16;
    chroma_base = q + d*l + motion / 2 + 2*V_ACTIVE + 8;
    return pack(step_luma[base], step_cb[chroma_base], step_luma[base + 1], step_cr[chroma_base]);
  endfunction

  task automatic store_field(int base, int lines, int which);
    for (int l = 0; l < lines; l++)
      for (int x = 0; x < WORDS; x++)
        channel_a.mem[base + l * LINE_STRIDE + x] = (which == 0) ? f0[l][x] : (which == 1) ? f1[l][x] : f2[l][x];
  endtask

  // In the tie picture line B is line A moved by the shift, so the two tied
  // directions pair equal samples and their averages are levels of A.
  function automatic logic tie_levels_fit(int levels [8], int variant);
    int periods [4] = '{4, 6, 6, 8};
    int shifts [4]  = '{2, 2, 4, 4};
    int first [4]   = '{-1, 1, -1, -2};
    int second [4]  = '{1, -2, 2, 2};
    logic taken, passed_on;
    taken = 1'b0;
    passed_on = 1'b0;
    for (int x = 0; x < periods[variant]; x++) begin
      int a, b, one, two;
      a   = levels[x % periods[variant]];
      b   = levels[(x + shifts[variant]) % periods[variant]];
      one = levels[(x + first[variant] + periods[variant]) % periods[variant]];
      two = levels[(x + second[variant] + periods[variant]) % periods[variant]];
      if (one >= minimum(a, b) && one <= maximum(a, b)) taken |= (x % 2 == 0);
      else if (two >= minimum(a, b) && two <= maximum(a, b)) passed_on = 1'b1;
    end
    return taken && passed_on;
  endfunction

  // NARROW LINES
  // A steep line one or two pixels wide sits one pixel to the side on odd
  // field lines. Where the vertical pair crosses it, direction -2 or 2
  // pairs background with background at a low cost. Every 8-pixel tile holds
  // one line, placed in quarter pixels from the tile centre, with the first
  // and last lines at the picture edges. Some tiles raise or lower the
  // background of odd field lines by 15, which puts a second direction in
  // range behind the refused one.
  int narrow_luma [FIELD_LINES][H_ACTIVE];
  int narrow_cb [FIELD_LINES][WORDS], narrow_cr [FIELD_LINES][WORDS];

  task automatic make_narrow(int variant);
    int tiles, width, sign, background, line, cb_back, cb_line, cr_back, cr_line, dark, bright;
    int one_phase [3]  = '{1, 3, 1};
    int one_step [3]   = '{1, -1, 1};
    int one_offset [3] = '{0, -15, -15};
    int two_phase [2]  = '{1, 3};
    int two_step [2]   = '{-1, -1};
    int two_offset [2] = '{-15, 15};
    int centre [H_ACTIVE / 8], step [H_ACTIVE / 8], offset [H_ACTIVE / 8];

    tiles   = H_ACTIVE / 8;
    width   = (variant < 2) ? 4 : 8;
    sign    = (variant % 2 == 0) ? 1 : -1;
    dark    = 16 + $urandom_range(48);
    bright  = 192 + $urandom_range(48);
    cb_back = 96 + $urandom_range(64);
    cb_line = 192 + $urandom_range(48);
    cr_back = 96 + $urandom_range(64);
    cr_line = 16 + $urandom_range(48);
    background = (sign > 0) ? dark : bright;
    line       = (sign > 0) ? bright : dark;

    // placement of each tile's line
    for (int t = 1; t < tiles - 1; t++) begin
      int n;
      n = (variant < 2) ? (t - 1) % 3 : (t - 1) % 2;
      centre[t] = 4 * (8*t + 4) + ((variant < 2) ? one_phase[n] : two_phase[n]);
      step[t]   = (variant < 2) ? one_step[n] : two_step[n];
      offset[t] = sign * ((variant < 2) ? one_offset[n] : two_offset[n]);
    end
    centre[0] = 7;
    step[0] = 1;
    offset[0] = 0;
    centre[tiles - 1] = 4 * H_ACTIVE - 7;
    step[tiles - 1] = -1;
    offset[tiles - 1] = 0;

    // coverage of each pixel by its tile's line, in quarters
    for (int l = 0; l < FIELD_LINES; l++) begin
      int covered [H_ACTIVE];
      for (int x = 0; x < H_ACTIVE; x++) begin
        int t, position, back;
        t = x / 8;
        position = centre[t] + ((l % 2) ? 4 * step[t] : 0);
        covered[x] = maximum(0, minimum(4*x + 4, position + width / 2) - maximum(4*x, position - width / 2));
        back = background + ((l % 2) ? offset[t] : 0);
        narrow_luma[l][x] = back + (((line - back) * minimum(covered[x], 4) + 2) >>> 2);
      end
      for (int q = 0; q < WORDS; q++) begin
        int pair;
        pair = minimum(covered[2*q] + covered[2*q + 1], 4);
        narrow_cb[l][q] = cb_back + (((cb_line - cb_back) * pair + 2) >>> 2);
        narrow_cr[l][q] = cr_back + (((cr_line - cr_back) * pair + 2) >>> 2);
      end
    end
  endtask

  task automatic fill_fields(job_t job, int picture, int argument, int f0_base, int f1_slot, int f2_slot);
    int spreads [5] = '{0, 3, 10, 30, 128};
    int periods [4] = '{4, 6, 6, 8};
    int shifts [4]  = '{2, 2, 4, 4};
    int levels [8]  = '{16, 64, 112, 160, 208, 248, 40, 184};
    int period, shift, turn;

    if (job.kind == BYPASS) begin
      for (int l = 0; l < V_ACTIVE; l++)
        for (int x = 0; x < WORDS; x++) f0[l][x] = $urandom();
      store_field(f0_base, V_ACTIVE, 0);
      return;
    end

    make_steps();
    period = periods[argument % 4];
    shift = shifts[argument % 4];

    // Shuffled levels can put every tied direction's average outside the
    // vertical range, so the tie picture draws again until its period both
    // takes the first tied direction on an even pixel, which chroma follows,
    // and refuses it beside a second in range.
    for (int draw = 0; draw < 1000; draw++) begin
      for (int n = 7; n > 0; n--) begin
        int m, swap;
        m = $urandom_range(n);
        swap = levels[n];
        levels[n] = levels[m];
        levels[m] = swap;
      end
      if (picture != PIC_TIE || tie_levels_fit(levels, argument % 4)) break;
    end
    if (picture == PIC_NARROW) make_narrow(argument % 4);

    // Spreads change every four pairs, so every line of a random picture has
    // still and moving parts and every motion value is reached.
    turn = $urandom_range(4);
    for (int l = 0; l < FIELD_LINES; l++) begin
      int phase, high, low;
      for (int x = 0; x < WORDS; x++) begin
        case (picture)
          PIC_STILL: begin
            f0[l][x] = $urandom();
            f2[l][x] = near_word(f0[l][x], 3);
            f1[l][x] = near_word(f0[l][x], 3);
          end
          PIC_DIAGONAL: begin
            f0[l][x] = diagonal_word(argument, l, x, 0);
            f2[l][x] = diagonal_word(argument, l, x, 3);
            f1[l][x] = diagonal_word(argument, l, x, job.parity ? 1 - argument : 1 + argument);
          end
          PIC_TIE: begin
            f0[l][x] = pack(levels[(2*x + shift*l) % period], levels[(x + shift/2*l) % (period/2)],
                            levels[(2*x + 1 + shift*l) % period], levels[7 - (x + shift/2*l) % (period/2)]);
            f2[l][x] = near_word(f0[l][x], 10);
            f1[l][x] = $urandom();
          end
          PIC_LINES: begin
            // two thick lines a period of four field lines, phase set by the block
            phase = ((x / 4) * 7) % 4;
            high = 180 + 10 * ((x / 4) % 8);
            low  = 8 * ((x / 4) % 5);
            if (((l + phase) % 4) == 0 || ((l + phase) % 4) == 3)
              f0[l][x] = near_word(pack(high, high, high, high), (argument == 1) ? 0 : 3);
            else
              f0[l][x] = near_word(pack(low, low, low, low), (argument == 1) ? 0 : 3);
            f2[l][x] = near_word(f0[l][x], 20);
            f1[l][x] = $urandom();
          end
          PIC_THIN: begin
            f0[l][x] = near_word(pack(60, 110, 60, 140), 12);
            f2[l][x] = f0[l][x];
          end
          PIC_COMB: begin
            f0[l][x] = diagonal_word(0, l, x, 0);
            f2[l][x] = near_word(f0[l][x], ((x / 8) % 2) ? 2 : 12);
            f1[l][x] = diagonal_word(0, l, x, 6);
          end
          PIC_NARROW: begin
            f0[l][x] = pack(narrow_luma[l][2*x], narrow_cb[l][x], narrow_luma[l][2*x + 1], narrow_cr[l][x]);
            f2[l][x] = near_word(f0[l][x], 10);
            f1[l][x] = $urandom();
          end
          PIC_EXTREME: begin
            if ((x / 4) % 2) begin
              f0[l][x] = 32'h0000_0000;
              f1[l][x] = 32'hFFFF_FFFF;
              f2[l][x] = 32'hFFFF_FFFF;
            end else begin
              f0[l][x] = 32'hFFFF_FFFF;
              f1[l][x] = 32'h0000_0000;
              f2[l][x] = ((x / 8) % 2) ? 32'h0000_0000 : 32'h8080_8080;
            end
          end
          default: begin
            f0[l][x] = $urandom();
            f2[l][x] = near_word(f0[l][x], spreads[(turn + l + x / 4) % 5]);
            f1[l][x] = near_word(f0[l][x], spreads[(turn + l + x / 4 + 2) % 5]);
          end
        endcase
      end
    end

    // F-1 of the thin-line picture lies between its F0 neighbours except on
    // the lines, so only the lines give an opposite-parity term.
    if (picture == PIC_THIN)
      for (int l = 0; l < FIELD_LINES; l++) begin
        int above, below;
        above = clip(job.parity ? l - 1 : l, 0, FIELD_LINES - 1);
        below = clip(above + 1, 0, FIELD_LINES - 1);
        for (int x = 0; x < WORDS; x++) begin
          logic [31:0] between;
          for (int s = 0; s < 4; s++)
            between[31 - 8*s -: 8] = 8'((sample(f0[above][x], s) + sample(f0[below][x], s)) / 2);
          f1[l][x] = (l % 2 == 1 && (x / 4) % 2 == 0) ? pack(235, 200, 235, 40) : between;
        end
      end

    store_field(f0_base, FIELD_LINES, 0);
    store_field(f1_slot * SLOT_WORDS, FIELD_LINES, 1);
    store_field(f2_slot * SLOT_WORDS, FIELD_LINES, 2);
  endtask

  task automatic fill_history(int plane);
    for (int l = 0; l < FIELD_LINES; l++)
      for (int k = 0; k < HIST_STRIDE; k++) begin
        if (k < HIST_WORDS) channel_a.mem[HIST_BASE + plane * HIST_PLANE + l * HIST_STRIDE + k] = $urandom();
        hist_in[l][k] = channel_a.mem[HIST_BASE + plane * HIST_PLANE + l * HIST_STRIDE + k];
      end
  endtask

  // CHECKS
  int passed = 0, failed = 0;
  int hist_pulses = 0, done_pulses = 0;
  longint cycle = 0;
  logic [31:0] digest;

  always @(posedge clk) begin
    cycle++;
    if (job_hist_written) hist_pulses++;
    if (job_done) done_pulses++;
  end

  // history words pushed, whether or not a command takes them
  longint hist_words = 0;

  always @(posedge clk)
    if (a_wr_valid[2] && a_wr_ready[2]) hist_words++;

  // words commanded on each port of channel A, read and written
  longint read_words [3] = '{0, 0, 0};
  longint write_words [3] = '{0, 0, 0};

  always @(posedge clk)
    for (int p = 0; p < 3; p++)
      if (a_cmd_valid[p] && a_cmd_ready[p]) begin
        if (a_cmd_write[p]) write_words[p] += longint'(a_cmd_len[9*p +: 9]);
        else read_words[p] += longint'(a_cmd_len[9*p +: 9]);
      end

  // Every line of a held field is fetched once in every mode. History is
  // read only from a valid plane, and written in adaptive and blend picture.
  function automatic int check_traffic(job_t job, longint reads [3], longint writes [3], logic history_writes);
    int bad = 0;
    longint want [4];
    want[0] = longint'((job.kind == BYPASS) ? V_ACTIVE * WORDS : FIELD_LINES * WORDS);
    want[1] = longint'((job.kind == FULL) ? 2 * FIELD_LINES * WORDS : 0);
    want[2] = longint'((uses_history(job) && job.hist_valid) ? FIELD_LINES * HIST_WORDS : 0);
    want[3] = longint'(writes_history(job) ? FIELD_LINES * HIST_WORDS : 0);
    for (int p = 0; p < 3; p++)
      if (read_words[p] - reads[p] != want[p]) begin
        $display("  port %0d read %0d words, %0d expected", p, read_words[p] - reads[p], want[p]);
        bad++;
      end
    if (write_words[0] != writes[0] || write_words[1] != writes[1]) begin
      $display("  field ports wrote %0d words", write_words[0] + write_words[1] - writes[0] - writes[1]);
      bad++;
    end
    if (history_writes && write_words[2] - writes[2] != want[3]) begin
      $display("  history written %0d words, %0d expected", write_words[2] - writes[2], want[3]);
      bad++;
    end
    return bad;
  endfunction

  function automatic logic [31:0] hash(logic [31:0] value, logic [31:0] word);
    return (value ^ word) * 32'h0100_0193;
  endfunction

  function automatic int check_frame(int buffer, int offset);
    int bad = 0;
    for (int r = 0; r < V_ACTIVE; r++)
      for (int x = 0; x < LINE_STRIDE; x++) begin
        logic [31:0] got, want;
        got  = channel_b.mem[buffer * SLOT_WORDS + offset + r * LINE_STRIDE + x];
        want = (x < WORDS) ? frame_expect[r][x] : POISON;
        digest = hash(digest, got);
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
      for (int k = 0; k < HIST_STRIDE; k++) begin
        logic [31:0] got;
        got = channel_a.mem[HIST_BASE + plane * HIST_PLANE + l * HIST_STRIDE + k];
        digest = hash(digest, got);
        if (got !== hist_expect[l][k]) begin
          if (bad < 4) $display("  history line %0d word %0d: got %08h want %08h", l, k, got, hist_expect[l][k]);
          bad++;
        end
      end
    return bad;
  endfunction

  function automatic logic uses_history(job_t job);
    return job.kind == FULL && (job.mode == ADAPTIVE || job.mode == BLEND);
  endfunction

  // A loss job computes motion like any full job but writes nothing back.
  function automatic logic writes_history(job_t job);
    return uses_history(job) && job.hist_write;
  endfunction

  task automatic set_windows(job_t job, int f0_base, int f1_slot, int f2_slot, int buffer, int offset);
    int f0_words, plane;
    f0_words = (job.kind == BYPASS) ? SLOT_WORDS : SLOT_WORDS / 2;
    plane = HIST_BASE + int'(job.parity) * HIST_PLANE;
    a_read_low[0]   = f0_base;
    a_read_high[0]  = f0_base + f0_words;
    a_write_low[0]  = 0;
    a_write_high[0] = 0;
    // F-1 and F-2 share a port, so its window spans both slots
    a_read_low[1]   = (job.kind == FULL) ? minimum(f1_slot, f2_slot) * SLOT_WORDS : 0;
    a_read_high[1]  = (job.kind == FULL) ? maximum(f1_slot, f2_slot) * SLOT_WORDS + SLOT_WORDS / 2 : 0;
    a_write_low[1]  = 0;
    a_write_high[1] = 0;
    // an invalid plane is never read, and only adaptive and blend picture touch history
    a_read_low[2]   = (uses_history(job) && job.hist_valid) ? plane : 0;
    a_read_high[2]  = (uses_history(job) && job.hist_valid) ? plane + HIST_PLANE : 0;
    a_write_low[2]  = writes_history(job) ? plane : 0;
    a_write_high[2] = writes_history(job) ? plane + HIST_PLANE : 0;
    b_read_low[0]   = 0;
    b_read_high[0]  = 0;
    b_write_low[0]  = buffer * SLOT_WORDS + offset;
    b_write_high[0] = buffer * SLOT_WORDS + offset + SLOT_WORDS;
  endtask

  // The job registers stay on the ports until the next start, as the
  // sequencer holds them through a job.
  task automatic pulse_start(job_t job, int f0_base, int f1_slot, int f2_slot, int buffer, int offset);
    job_mode       <= job.kind;
    job_parity     <= job.parity;
    job_hist_valid <= job.hist_valid;
    job_hist_write <= writes_history(job);
    job_di_mode    <= job.mode;
    job_weights    <= job.weights;
    job_coring     <= job.coring;
    job_gain       <= job.gain;
    job_vtap       <= job.vtap;
    job_edge       <= job.margin;
    job_f0_base    <= 24'(f0_base);
    job_f1_base    <= 24'(f1_slot * SLOT_WORDS);
    job_f2_base    <= 24'(f2_slot * SLOT_WORDS);
    job_hist_base  <= 24'(HIST_BASE + int'(job.parity) * HIST_PLANE);
    job_buf_base   <= 24'(buffer * SLOT_WORDS + offset);
    job_start      <= 1'b1;
    @(posedge clk);
    job_start      <= 1'b0;
  endtask

  task automatic clear_buffer(int buffer, int offset);
    for (int w = 0; w < SLOT_WORDS; w++) channel_b.mem[buffer * SLOT_WORDS + offset + w] = POISON;
  endtask

  function automatic job_t make_job(int kind, int mode, int parity, logic hist_valid);
    job_t job;
    job.kind       = 2'(kind);
    job.mode       = 2'(mode);
    job.parity     = 1'(parity);
    job.hist_valid = hist_valid;
    job.hist_write = 1'b1;
    job.weights    = 16'h4424;
    job.coring     = 12'd16;
    job.gain       = 8'd160;
    job.vtap       = 7'd72;
    job.margin     = 10'd32;
    return job;
  endfunction

  // FILES FOR THE REFERENCE MODEL
  // A loss job leaves its fields, settings and frame as text files, which
  // run.sh gives to vpu_ref_tool to compare with deinterlace_loss.
  string dump_dir = "";

  task automatic dump_words(int file, string header, int lines, int which, int buffer, int offset);
    $fdisplay(file, "%s", header);
    for (int l = 0; l < lines; l++) begin
      string row;
      row = "";
      for (int x = 0; x < WORDS; x++) begin
        logic [31:0] word;
        case (which)
          0: word = f0[l][x];
          1: word = f1[l][x];
          2: word = f2[l][x];
          default: word = channel_b.mem[buffer * SLOT_WORDS + offset + l * LINE_STRIDE + x];
        endcase
        row = {row, (x == 0) ? "" : " ", $sformatf("%08h", word)};
      end
      $fdisplay(file, "%s", row);
    end
  endtask

  task automatic dump_loss_job(string name, job_t job, int buffer, int offset);
    int file, lines;
    string prefix;
    prefix = {dump_dir, "/", name};
    lines = (job.kind == BYPASS) ? V_ACTIVE : FIELD_LINES;
    file = $fopen({prefix, ".settings"}, "w");
    $fdisplay(file, "%0d %0d %0d %0d %0d %0d %0d", job.kind, job.mode, job.weights, job.coring, job.gain, job.vtap,
              job.margin);
    $fclose(file);
    file = $fopen({prefix, ".f0"}, "w");
    dump_words(file, $sformatf("vpufield %0d %0d 0 %0d %0d 0", lines, WORDS, job.parity, job.kind == BYPASS), lines,
               0, 0, 0);
    $fclose(file);
    file = $fopen({prefix, ".f1"}, "w");
    dump_words(file, $sformatf("vpufield %0d %0d 0 %0d 0 0", FIELD_LINES, WORDS, !job.parity), FIELD_LINES, 1, 0, 0);
    $fclose(file);
    file = $fopen({prefix, ".f2"}, "w");
    dump_words(file, $sformatf("vpufield %0d %0d 0 %0d 0 0", FIELD_LINES, WORDS, job.parity), FIELD_LINES, 2, 0, 0);
    $fclose(file);
    file = $fopen({prefix, ".frame"}, "w");
    dump_words(file, $sformatf("vpuframe %0d %0d", V_ACTIVE, WORDS), V_ACTIVE, 3, buffer, offset);
    $fclose(file);
    $display("LOSS %s %s", name, prefix);
  endtask

  // One job from start to the last acknowledge, checked against the model.
  // keep_history runs on the plane that the previous job wrote. With overlap
  // the next job starts as soon as the frame is written, before this job's
  // history acknowledge, and this job's history is checked through the next.
  int hist_owed = 0;

  task automatic run_job(string name, job_t job, int picture, int argument, int offset, logic keep_history,
                         logic overlap, logic [COV_COUNT-1:0] require, output longint clocks);
    int f0_slot, f0_base, f1_slot, f2_slot, buffer, bad, hist_before, hist_want, done_before, wait_clocks;
    longint hist_words_before;
    longint begin_cycle;
    longint reads [3], writes [3];
    logic history_writes;
    f0_slot = $urandom_range(7);
    f1_slot = (f0_slot + 1 + $urandom_range(2)) % 8;
    f2_slot = (f1_slot + 1 + $urandom_range(2)) % 8;
    buffer  = $urandom_range(2);
    f0_base = (offset == 0) ? f0_slot * SLOT_WORDS : SPARE_BASE + offset;
    fill_fields(job, picture, argument, f0_base, f1_slot, f2_slot);
    if (keep_history) begin
      for (int l = 0; l < FIELD_LINES; l++)
        for (int k = 0; k < HIST_STRIDE; k++) hist_in[l][k] = hist_expect[l][k];
    end else if (!job.hist_write) begin
      for (int l = 0; l < FIELD_LINES; l++)
        for (int k = 0; k < HIST_STRIDE; k++)
          hist_in[l][k] = channel_a.mem[HIST_BASE + int'(job.parity) * HIST_PLANE + l * HIST_STRIDE + k];
    end else begin
      fill_history(int'(job.parity));
    end
    golden(job);

    // the plane of a loss job must keep what it held
    if (!job.hist_write)
      for (int l = 0; l < FIELD_LINES; l++)
        for (int k = 0; k < HIST_STRIDE; k++) hist_expect[l][k] = hist_in[l][k];
    clear_buffer(buffer, offset);
    set_windows(job, f0_base, f1_slot, f2_slot, buffer, offset);

    hist_before = hist_pulses;
    hist_want   = hist_owed + (writes_history(job) ? 1 : 0);
    done_before = done_pulses;
    begin_cycle = cycle;
    history_writes = !overlap && hist_owed == 0;
    reads = read_words;
    writes = write_words;
    hist_words_before = hist_words;
    pulse_start(job, f0_base, f1_slot, f2_slot, buffer, offset);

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
    digest = 32'h811C_9DC5;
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
    if (!overlap) bad += check_history(int'(job.parity));
    if (!job.hist_write && hist_words != hist_words_before) begin
      $display("  loss job pushed %0d history words", hist_words - hist_words_before);
      bad++;
    end
    if (!job.hist_write && dump_dir != "") dump_loss_job(name, job, buffer, offset);
    bad += check_traffic(job, reads, writes, history_writes);
    if (a_errors + b_errors != 0) begin
      $display("  port errors A %0d B %0d", a_errors, b_errors);
      bad++;
    end
    for (int n = 0; n < COV_COUNT; n++)
      if (require[n] && coverage[n] == 0) begin
        $display("  the picture did not reach %s", coverage_name[n]);
        bad++;
      end
    $display("DIGEST %s %08h %0d", name, digest, clocks);
    if (bad == 0) begin
      passed++;
      $display("PASS %s (%0d clocks, %0d pairs)", name, clocks, V_ACTIVE * WORDS);
    end else begin
      failed++;
      $display("FAIL %s (mode %0d, DI_MODE %0d, parity %0d, history %0d, weights %04h, coring %0d, gain %0d, vtap %0d, edge %0d, picture %0d %0d)",
               name, job.kind, job.mode, job.parity, job.hist_valid, job.weights, job.coring, job.gain,
               job.vtap, job.margin, picture, argument);
    end
  endtask

  // Abort part way through a job with the bridges cleared, as the reset that
  // causes an abort does.
  task automatic abort_job(job_t job, int after);
    int f0_slot;
    f0_slot = $urandom_range(7);
    set_windows(job, 0, 0, 7, 0, 0);
    b_write_high[0] = 3 * SLOT_WORDS;
    a_read_low[0] = 0;
    a_read_high[0] = 8 * SLOT_WORDS;
    a_read_low[1] = 0;
    a_read_high[1] = 8 * SLOT_WORDS;
    a_read_low[2] = HIST_BASE;
    a_read_high[2] = HIST_BASE + 2 * HIST_PLANE;
    a_write_low[2] = HIST_BASE;
    a_write_high[2] = HIST_BASE + 2 * HIST_PLANE;
    pulse_start(job, f0_slot * SLOT_WORDS, (f0_slot + 1) % 8, (f0_slot + 2) % 8, 0, 0);
    repeat (after) @(posedge clk);
    job_abort <= 1'b1;
    flush <= 1'b1;
    @(posedge clk);
    job_abort <= 1'b0;
    repeat (4) @(posedge clk);
    flush <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // CASE FILE
  // The cases are read from a file and run from one loop, because every call
  // of a task is inlined. Fifty calls of run_job made a 77 MB model.
  string job_names [3]     = '{"bypass", "full", "intra"};
  string mode_names [4]    = '{"adaptive", "weave", "intra", "blend"};
  string picture_names [9] = '{"random", "still", "diagonal", "tie", "lines", "thin", "comb", "extreme", "narrow"};
  string traffic_names [5] = '{"ready", "gaps", "stalls", "long_acks", "heavy"};
  string history_names [5] = '{"new", "kept", "new+overlap", "kept+overlap", "loss"};
  string coverage_key [COV_COUNT] = '{
    "dir-2", "dir-1", "filter", "dir1", "dir2", "tie", "tie_vertical", "outside_dir", "clamp_filter",
    "negative", "chroma_dir", "chroma_half", "split_even", "split_odd", "line_end", "protect", "capped",
    "open", "cored", "above_coring", "mid", "full", "decay", "above", "below", "refused_even",
    "refused_odd", "refused_left", "refused_right", "at_min", "at_max", "runner_up", "tie_refused",
    "chroma_refused", "chroma_odd"};
  localparam int READY = 0, GAPS = 1, STALLS = 2, LONG_ACKS = 3, HEAVY = 4;
  localparam int NEW = 0, KEPT = 1, NEW_OVERLAP = 2, KEPT_OVERLAP = 3, LOSS = 4;
  int errors = 0;

  // index of a word in a list, or -1
  function automatic int lookup(string word, string names [], int size);
    for (int n = 0; n < size; n++)
      if (word == names[n]) return n;
    return -1;
  endfunction

  // A star picks the limits more often than other values.
  function automatic int value(string word, int limit, logic hex = 1'b0);
    int choice;
    if (word != "*") return hex ? word.atohex() : word.atoi();
    choice = $urandom_range(3);
    return (choice == 0) ? 0 : (choice == 1) ? limit : $urandom_range(limit);
  endfunction

  function automatic int choose(string word, string names [], int size, string line);
    int n;
    if (word == "*") return $urandom_range(size - 1);
    n = lookup(word, names, size);
    if (n < 0) begin
      $display("ERROR unknown word %s in case line: %s", word, line);
      errors++;
    end
    return (n < 0) ? 0 : n;
  endfunction

  function automatic logic [COV_COUNT-1:0] requirements(string word, string line);
    logic [COV_COUNT-1:0] mask;
    int start;
    mask = '0;
    if (word == "-") return mask;
    start = 0;
    for (int c = 0; c <= word.len(); c++)
      if (c == word.len() || word.getc(c) == ",") begin
        int n;
        n = lookup(word.substr(start, c - 1), coverage_key, COV_COUNT);
        if (n < 0) begin
          $display("ERROR unknown requirement %s in case line: %s", word.substr(start, c - 1), line);
          errors++;
        end else begin
          mask[n] = 1'b1;
        end
        start = c + 1;
      end
    return mask;
  endfunction

  task automatic set_traffic(int level);
    stall_pct      = (level == HEAVY) ? 60 : (level >= STALLS) ? 20 : 0;
    max_gap        = (level == GAPS) ? 8 : (level >= STALLS) ? 12 : 0;
    max_ack        = (level == LONG_ACKS) ? 400 : (level >= STALLS) ? 40 : 0;
    link_stall_pct = (level == HEAVY) ? 60 : (level >= STALLS) ? 25 : 0;
  endtask

  // SEQUENCE
  initial begin
    longint clocks;
    int seed, file, fields, cases;
    string path, line;
    string name, action, kind, mode, parity, valid, weights, coring, gain, vtap, margin;
    string picture, argument, offset, history, traffic, require;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/deint_unit.txt";
    if (!$value$plusargs("dump=%s", dump_dir)) dump_dir = "";
    void'($urandom(seed));
    for (int w = 0; w < MEM_A_WORDS; w++) channel_a.mem[w] = $urandom();
    for (int w = 0; w < MEM_B_WORDS; w++) channel_b.mem[w] = POISON;
    $display("tb_deint H_ACTIVE %0d V_ACTIVE %0d seed %0d", H_ACTIVE, V_ACTIVE, seed);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      errors++;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    cases = 0;
    while (file != 0 && $fgets(line, file) > 0) begin
      job_t job;
      int picture_index, picture_arg, history_index, traffic_index;

      if (line.len() > 0 && line.getc(line.len() - 1) == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line.getc(0) == "#") continue;
      fields = $sscanf(line, "%s %s %s %s %s %s %s %s %s %s %s %s %s %s %s %s %s", name, action, kind, mode,
                       parity, valid, weights, coring, gain, vtap, margin, picture, argument, offset, history,
                       traffic, require);
      if (fields != 17) begin
        $display("ERROR case line with %0d fields: %s", fields, line);
        errors++;
        continue;
      end

      job.kind       = 2'(choose(kind, job_names, 3, line));
      job.mode       = 2'(choose(mode, mode_names, 4, line));
      job.parity     = 1'(value(parity, 1));
      job.hist_valid = 1'(value(valid, 1));
      job.weights    = 16'(value(weights, 16'hFFFF, 1'b1));
      job.coring     = 12'((coring == "*" && $urandom_range(1)) ? $urandom_range(64) : value(coring, 4095));
      job.gain       = 8'(value(gain, 255));
      job.vtap       = 7'(value(vtap, 127));
      job.margin     = 10'((margin == "*" && $urandom_range(1)) ? $urandom_range(64) : value(margin, 1023));
      picture_index  = choose(picture, picture_names, 9, line);
      picture_arg    = (argument != "*") ? argument.atoi() :
                       (picture_index == PIC_DIAGONAL) ? $urandom_range(4) - 2 : $urandom_range(3);
      history_index  = (history == "*") ? $urandom_range(3) : choose(history, history_names, 5, line);
      job.hist_write = history_index != LOSS;
      traffic_index  = choose(traffic, traffic_names, 5, line);
      set_traffic(traffic_index);
      cases++;

      if (action == "abort") begin
        abort_job(job, 5 + $urandom_range(WORDS * picture_arg));
        continue;
      end else if (action != "run") begin
        $display("ERROR unknown action %s in case line: %s", action, line);
        errors++;
        continue;
      end

      run_job(name, job, picture_index, picture_arg, offset.atoi(), history_index == KEPT || history_index == KEPT_OVERLAP,
              history_index == NEW_OVERLAP || history_index == KEPT_OVERLAP,
              requirements(require, line), clocks);

      if (traffic_index == READY && job.kind == FULL)
        $display("RATE %0d clocks for %0d pairs", clocks, V_ACTIVE * WORDS);

      // A gap of 8 clocks after every burst stands for the other ports of
      // the arbiter. At full width a job must stay within 1.6 clocks a pair,
      // the margin that keeps 20 frames a second at 54 MHz.
      if (traffic_index == GAPS) begin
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
      end
    end
    if (file != 0) $fclose(file);

    // $finish lets the block run on, so the summary is withheld instead
    if (errors > 0 || cases == 0)
      $display("ERROR %0d bad case lines, %0d cases read from %s", errors, cases, path);
    else
      $display("SUMMARY %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
