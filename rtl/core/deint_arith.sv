// Motion measure, edge-directed intra and mix of one pixel pair a clock.
module deint_arith (
  input  logic         rst_n,
  input  logic         abort,

  // GATES
  input  logic [3:1]   gclk_arith,
  input  logic [3:1]   gen_arith,
  input  logic [1:0]   gclk_motion,
  input  logic [1:0]   gen_motion,

  // JOB
  input  logic         motion_job,     // full job in adaptive or blend picture mode
  input  logic         intra_job,
  input  logic [1:0]   di_mode,
  input  logic         hist_use,
  input  logic [7:0]   ksy,
  input  logic [7:0]   koy,
  input  logic [7:0]   ksc,
  input  logic [7:0]   koc,
  input  logic [11:0]  coring,
  input  logic [7:0]   gain,
  input  logic [6:0]   vtap,
  input  logic [7:0]   vtap_outer,     // 64 - vtap, signed
  input  logic [9:0]   edge_margin,

  // LAUNCH
  input  logic         launch,
  input  logic         launch_real,    // a pair, not one of the two flush launches
  input  logic         launch_pass,
  input  logic         launch_first,
  input  logic         launch_second,
  input  logic         launch_last,
  input  logic         launch_penult,
  input  logic         launch_hist_row,
  input  logic [1:0]   launch_hist_pair,
  input  logic [2:0]   launch_sel_a3,
  input  logic [2:0]   launch_sel_a,
  input  logic [2:0]   launch_sel_b,
  input  logic [2:0]   launch_sel_b3,
  input  logic [1:0]   launch_sel_a2,
  input  logic [1:0]   launch_sel_b2,
  input  logic         launch_sel_w,
  input  logic         launch_sel_h,

  // LINE BUFFERS
  input  logic [159:0] f0_rdata,
  input  logic [95:0]  f2_rdata,
  input  logic [63:0]  f1_rdata,
  input  logic [63:0]  h_rdata,

  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic         hist_valid,
  output logic [31:0]  hist_data
);

  // Samples of a pair word are numbered 0 Y0, 1 Cb, 2 Y1, 3 Cr.
  function automatic logic [7:0] sample(input logic [31:0] word, input int s);
    return word[31 - 8*s -: 8];
  endfunction

  function automatic logic [7:0] distance(input logic [7:0] p, input logic [7:0] q);
    return (p > q) ? p - q : q - p;
  endfunction

  function automatic logic [7:0] average(input logic [7:0] p, input logic [7:0] q);
    return 8'((9'(p) + 9'(q) + 9'd1) >> 1);
  endfunction

  // Shift-and-add, so that the constant product takes no multiplier.
  function automatic logic [7:0] blend_luma(input logic [4:0] k);
    return 8'd16 + {k, 3'b0} + {1'b0, k, 2'b0} + {3'b0, k};
  endfunction

  // LAUNCH REGISTER
  logic       read_valid, read_real, read_pass, read_first, read_second, read_last, read_penult;
  logic       read_hist_row, read_hist_last;
  logic [1:0] read_hist_pair;
  logic [2:0] read_sel_a3, read_sel_a, read_sel_b, read_sel_b3;
  logic [1:0] read_sel_a2, read_sel_b2;
  logic       read_sel_w, read_sel_h;

  always_ff @(posedge gclk_arith[1] or negedge rst_n)
    if (!rst_n) read_valid <= 1'b0;
    else if (gen_arith[1]) read_valid <= launch && !abort;

  always_ff @(posedge gclk_arith[1])
    if (gen_arith[1]) begin
      read_real      <= launch_real;
      read_pass      <= launch_pass;
      read_first     <= launch_first;
      read_second    <= launch_second;
      read_last      <= launch_last;
      read_penult    <= launch_penult;
      read_hist_row  <= launch_hist_row;
      read_hist_last <= launch_hist_pair == 2'd3;
      read_sel_a3    <= launch_sel_a3;
      read_sel_a     <= launch_sel_a;
      read_sel_b     <= launch_sel_b;
      read_sel_b3    <= launch_sel_b3;
      read_sel_w     <= launch_sel_w;
    end

  always_ff @(posedge gclk_motion[0])
    if (gen_motion[0]) begin
      read_sel_a2 <= launch_sel_a2;
      read_sel_b2 <= launch_sel_b2;
    end

  always_ff @(posedge gclk_motion[1])
    if (gen_motion[1]) begin
      read_sel_h     <= launch_sel_h;
      read_hist_pair <= launch_hist_pair;
    end

  // LINE SELECT
  logic [4:2]  front_valid;
  logic [31:0] line_a3 [2:4], line_a [2:4], line_b [2:4], line_b3 [2:4], line_w [2:4];
  logic        entry_real [2:4], entry_pass [2:4], entry_first [2:4], entry_second [2:4];
  logic        entry_last [2:4], entry_penult [2:4], entry_hist_row [2:4], entry_hist_last [2:4];
  logic [31:0] line_a2, line_b2;
  logic [7:0]  hist_pair;
  logic [31:0] hist_word_read;

  always_ff @(posedge gclk_arith[1] or negedge rst_n)
    if (!rst_n) front_valid[4:2] <= '0;
    else if (gen_arith[1]) front_valid[4:2] <= abort ? 3'b0 : {front_valid[3:2], read_valid};

  always_ff @(posedge gclk_arith[1])
    if (gen_arith[1]) begin
      line_a3[2]         <= f0_rdata[read_sel_a3*32 +: 32];
      line_a[2]          <= f0_rdata[read_sel_a*32 +: 32];
      line_b[2]          <= f0_rdata[read_sel_b*32 +: 32];
      line_b3[2]         <= f0_rdata[read_sel_b3*32 +: 32];
      line_w[2]          <= f1_rdata[read_sel_w*32 +: 32];
      entry_real[2]      <= read_real;
      entry_pass[2]      <= read_pass;
      entry_first[2]     <= read_first;
      entry_second[2]    <= read_second;
      entry_last[2]      <= read_last;
      entry_penult[2]    <= read_penult;
      entry_hist_row[2]  <= read_hist_row;
      entry_hist_last[2] <= read_hist_last;
      for (int t = 3; t <= 4; t++) begin
        line_a3[t]         <= line_a3[t-1];
        line_a[t]          <= line_a[t-1];
        line_b[t]          <= line_b[t-1];
        line_b3[t]         <= line_b3[t-1];
        line_w[t]          <= line_w[t-1];
        entry_real[t]      <= entry_real[t-1];
        entry_pass[t]      <= entry_pass[t-1];
        entry_first[t]     <= entry_first[t-1];
        entry_second[t]    <= entry_second[t-1];
        entry_last[t]      <= entry_last[t-1];
        entry_penult[t]    <= entry_penult[t-1];
        entry_hist_row[t]  <= entry_hist_row[t-1];
        entry_hist_last[t] <= entry_hist_last[t-1];
      end
    end

  always_ff @(posedge gclk_motion[0])
    if (gen_motion[0]) begin
      line_a2 <= f2_rdata[read_sel_a2*32 +: 32];
      line_b2 <= f2_rdata[read_sel_b2*32 +: 32];
    end

  assign hist_word_read = h_rdata[read_sel_h*32 +: 32];

  // An invalid plane reads as zero history.
  always_ff @(posedge gclk_motion[1])
    if (gen_motion[1]) hist_pair <= hist_use ? hist_word_read[read_hist_pair*8 +: 8] : 8'h00;

  // MOTION TERMS
  logic [7:0]  diff_a [4], diff_b [4], high [4], low [4];
  logic [31:0] weave_term;
  logic [7:0]  term_s0, term_s1, term_o0, term_o1;
  logic [8:0]  term_sc, term_oc;
  logic [7:0]  same [4], opposite [4];

  always_ff @(posedge gclk_motion[0])
    if (gen_motion[0]) begin
      for (int s = 0; s < 4; s++) begin
        diff_a[s] <= distance(sample(line_a[2], s), sample(line_a2, s));
        diff_b[s] <= distance(sample(line_b[2], s), sample(line_b2, s));
        high[s]   <= (sample(line_a[2], s) > sample(line_b[2], s)) ? sample(line_a[2], s) : sample(line_b[2], s);
        low[s]    <= (sample(line_a[2], s) > sample(line_b[2], s)) ? sample(line_b[2], s) : sample(line_a[2], s);
      end
      weave_term <= line_w[2];
    end

  always_comb
    for (int s = 0; s < 4; s++) begin
      same[s]     = (diff_a[s] > diff_b[s]) ? diff_a[s] : diff_b[s];
      opposite[s] = (sample(weave_term, s) > high[s]) ? sample(weave_term, s) - high[s] :
                    (sample(weave_term, s) < low[s])  ? low[s] - sample(weave_term, s) : 8'd0;
    end

  always_ff @(posedge gclk_motion[0])
    if (gen_motion[0]) begin
      term_s0 <= same[0];
      term_s1 <= same[2];
      term_o0 <= opposite[0];
      term_o1 <= opposite[2];
      term_sc <= 9'(same[1]) + 9'(same[3]);
      term_oc <= 9'(opposite[1]) + 9'(opposite[3]);
    end

  // HISTORY DECREMENT
  logic [7:0] hist_dec [3:4];

  always_ff @(posedge gclk_motion[1])
    if (gen_motion[1]) begin
      for (int j = 0; j < 2; j++)
        hist_dec[3][4*j +: 4] <= (hist_pair[4*j +: 4] == 4'd0) ? 4'd0 : hist_pair[4*j +: 4] - 4'd1;
      hist_dec[4] <= hist_dec[3];
    end

  // WINDOW
  // Five pairs shift in as they are read, and the middle one is processed.
  // Pairs outside the row are replaced by the nearest inside it.
  logic [31:0] window_a [5], window_b [5];
  logic [31:0] window_a3 [3], window_b3 [3], window_w [3];
  logic        window_real [3], window_pass [3], window_first [3], window_second [3];
  logic        window_last [3], window_penult [3], window_hist_row [3], window_hist_last [3];
  logic [31:0] window_so [5];            // s0, s1, o0, o1
  logic [17:0] window_chroma [5];        // sc, oc
  logic [7:0]  window_hist [3];
  logic        center_valid;

  always_ff @(posedge gclk_arith[1])
    if (gen_arith[1] && front_valid[4]) begin
      window_a[0]         <= line_a[4];
      window_b[0]         <= line_b[4];
      window_a3[0]        <= line_a3[4];
      window_b3[0]        <= line_b3[4];
      window_w[0]         <= line_w[4];
      window_pass[0]      <= entry_pass[4];
      window_first[0]     <= entry_first[4];
      window_second[0]    <= entry_second[4];
      window_last[0]      <= entry_last[4];
      window_penult[0]    <= entry_penult[4];
      window_hist_row[0]  <= entry_hist_row[4];
      window_hist_last[0] <= entry_hist_last[4];
      for (int p = 1; p < 5; p++) begin
        window_a[p] <= window_a[p-1];
        window_b[p] <= window_b[p-1];
      end
      for (int p = 1; p < 3; p++) begin
        window_a3[p]        <= window_a3[p-1];
        window_b3[p]        <= window_b3[p-1];
        window_w[p]         <= window_w[p-1];
        window_pass[p]      <= window_pass[p-1];
        window_first[p]     <= window_first[p-1];
        window_second[p]    <= window_second[p-1];
        window_last[p]      <= window_last[p-1];
        window_penult[p]    <= window_penult[p-1];
        window_hist_row[p]  <= window_hist_row[p-1];
        window_hist_last[p] <= window_hist_last[p-1];
      end
    end

  always_ff @(posedge gclk_arith[1] or negedge rst_n)
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) window_real[p] <= 1'b0;
      center_valid <= 1'b0;
    end else if (gen_arith[1]) begin
      if (abort) begin
        for (int p = 0; p < 3; p++) window_real[p] <= 1'b0;
      end else if (front_valid[4]) begin
        window_real[0] <= entry_real[4];
        window_real[1] <= window_real[0];
        window_real[2] <= window_real[1];
      end
      center_valid <= !abort && front_valid[4] && window_real[1];
    end

  always_ff @(posedge gclk_motion[0])
    if (gen_motion[0] && front_valid[4]) begin
      window_so[0]     <= {term_s0, term_s1, term_o0, term_o1};
      window_chroma[0] <= {term_sc, term_oc};
      for (int p = 1; p < 5; p++) begin
        window_so[p]     <= window_so[p-1];
        window_chroma[p] <= window_chroma[p-1];
      end
    end

  always_ff @(posedge gclk_motion[1])
    if (gen_motion[1] && front_valid[4]) begin
      window_hist[0] <= hist_dec[4];
      window_hist[1] <= window_hist[0];
      window_hist[2] <= window_hist[1];
    end

  // EDGE REPEAT
  // Entry 2 is the pair q, entries 1 and 0 are q + 1 and q + 2.
  logic        at_first, at_second, at_last, at_penult;
  logic [31:0] pair_a [5], pair_b [5], pair_so [5];
  logic [17:0] pair_chroma [5];

  assign at_first  = window_first[2];
  assign at_second = window_second[2];
  assign at_last   = window_last[2];
  assign at_penult = window_penult[2];

  // pair_x[j] is pair q + j - 2
  always_comb begin
    pair_a[2]      = window_a[2];
    pair_b[2]      = window_b[2];
    pair_so[2]     = window_so[2];
    pair_chroma[2] = window_chroma[2];

    pair_a[0]      = at_first ? window_a[2]      : at_second ? window_a[3]      : window_a[4];
    pair_b[0]      = at_first ? window_b[2]      : at_second ? window_b[3]      : window_b[4];
    pair_so[0]     = at_first ? window_so[2]     : at_second ? window_so[3]     : window_so[4];
    pair_chroma[0] = at_first ? window_chroma[2] : at_second ? window_chroma[3] : window_chroma[4];

    pair_a[1]      = at_first ? window_a[2]      : window_a[3];
    pair_b[1]      = at_first ? window_b[2]      : window_b[3];
    pair_so[1]     = at_first ? window_so[2]     : window_so[3];
    pair_chroma[1] = at_first ? window_chroma[2] : window_chroma[3];

    pair_a[3]      = at_last ? window_a[2]      : window_a[1];
    pair_b[3]      = at_last ? window_b[2]      : window_b[1];
    pair_so[3]     = at_last ? window_so[2]     : window_so[1];
    pair_chroma[3] = at_last ? window_chroma[2] : window_chroma[1];

    pair_a[4]      = at_last ? window_a[2]      : at_penult ? window_a[1]      : window_a[0];
    pair_b[4]      = at_last ? window_b[2]      : at_penult ? window_b[1]      : window_b[0];
    pair_so[4]     = at_last ? window_so[2]     : at_penult ? window_so[1]     : window_so[0];
    pair_chroma[4] = at_last ? window_chroma[2] : at_penult ? window_chroma[1] : window_chroma[0];
  end

  // PIXEL ARRAYS
  // pixel_a[k] is the luma of pixel 2q + k - 3 after edge repeat, so the
  // pixel next to the edge repeats, not the far pixel of the replaced pair.
  logic [19:6] valid;
  logic [7:0]  pixel_a [8], pixel_b [8];
  logic [7:0]  chroma_a [3][2], chroma_b [3][2];    // pairs q - 1 to q + 1, Cb and Cr
  logic [31:0] center_a, center_b, center_a3, center_b3;
  logic [7:0]  term_s [6], term_o [6];                // pixels 2q - 2 to 2q + 3
  logic [8:0]  term_chroma_s [5], term_chroma_o [5];  // pairs q - 2 to q + 2

  always_ff @(posedge gclk_arith[2])
    if (gen_arith[2]) begin
      pixel_a[0] <= (at_first || at_second) ? sample(pair_a[0], 0) : sample(pair_a[0], 2);
      pixel_a[1] <= sample(pair_a[1], 0);
      pixel_a[2] <= at_first ? sample(pair_a[1], 0) : sample(pair_a[1], 2);
      pixel_a[3] <= sample(pair_a[2], 0);
      pixel_a[4] <= sample(pair_a[2], 2);
      pixel_a[5] <= at_last ? sample(pair_a[3], 2) : sample(pair_a[3], 0);
      pixel_a[6] <= sample(pair_a[3], 2);
      pixel_a[7] <= (at_last || at_penult) ? sample(pair_a[4], 2) : sample(pair_a[4], 0);
      pixel_b[0] <= (at_first || at_second) ? sample(pair_b[0], 0) : sample(pair_b[0], 2);
      pixel_b[1] <= sample(pair_b[1], 0);
      pixel_b[2] <= at_first ? sample(pair_b[1], 0) : sample(pair_b[1], 2);
      pixel_b[3] <= sample(pair_b[2], 0);
      pixel_b[4] <= sample(pair_b[2], 2);
      pixel_b[5] <= at_last ? sample(pair_b[3], 2) : sample(pair_b[3], 0);
      pixel_b[6] <= sample(pair_b[3], 2);
      pixel_b[7] <= (at_last || at_penult) ? sample(pair_b[4], 2) : sample(pair_b[4], 0);
      for (int j = 0; j < 3; j++)
        for (int c = 0; c < 2; c++) begin
          chroma_a[j][c] <= sample(pair_a[j+1], 2*c + 1);
          chroma_b[j][c] <= sample(pair_b[j+1], 2*c + 1);
        end
      center_a  <= window_a[2];
      center_b  <= window_b[2];
      center_a3 <= window_a3[2];
      center_b3 <= window_b3[2];
    end

  // window_so packs s0 31:24, s1 23:16, o0 15:8 and o1 7:0
  always_ff @(posedge gclk_motion[0])
    if (gen_motion[0]) begin
      term_s[0] <= pair_so[1][31:24];
      term_s[1] <= at_first ? pair_so[1][31:24] : pair_so[1][23:16];
      term_s[2] <= pair_so[2][31:24];
      term_s[3] <= pair_so[2][23:16];
      term_s[4] <= at_last ? pair_so[3][23:16] : pair_so[3][31:24];
      term_s[5] <= pair_so[3][23:16];
      term_o[0] <= pair_so[1][15:8];
      term_o[1] <= at_first ? pair_so[1][15:8] : pair_so[1][7:0];
      term_o[2] <= pair_so[2][15:8];
      term_o[3] <= pair_so[2][7:0];
      term_o[4] <= at_last ? pair_so[3][7:0] : pair_so[3][15:8];
      term_o[5] <= pair_so[3][7:0];
      for (int j = 0; j < 5; j++) begin
        term_chroma_s[j] <= pair_chroma[j][17:9];
        term_chroma_o[j] <= pair_chroma[j][8:0];
      end
    end

  // VALID AND MIX OPERAND DELAY
  // Index is the stage, so valid[t] belongs to the registers marked [t].
  logic [31:0] weave_word [6:16], pass_word [6:16];
  logic        pass [6:16], hist_row [6:16], hist_last [6:16];

  always_ff @(posedge gclk_arith[3] or negedge rst_n)
    if (!rst_n) valid <= '0;
    else if (gen_arith[3]) valid <= abort ? '0 : {valid[18:6], center_valid};

  always_ff @(posedge gclk_arith[3])
    if (gen_arith[3]) begin
      weave_word[6] <= window_w[2];
      pass_word[6]  <= window_a[2];
      pass[6]       <= window_pass[2];
      hist_row[6]   <= window_hist_row[2];
      hist_last[6]  <= window_hist_last[2];
      for (int t = 7; t <= 16; t++) begin
        weave_word[t] <= weave_word[t-1];
        pass_word[t]  <= pass_word[t-1];
        pass[t]       <= pass[t-1];
        hist_row[t]   <= hist_row[t-1];
        hist_last[t]  <= hist_last[t-1];
      end
    end

  // INTRA: DIAGONAL DIFFERENCES
  // distance_ab[y][d + 2] = |a(y' + d) - b(y' - d)| for pixel y' = 2q - 1 + y
  logic [7:0] distance_ab [4][5];
  logic [7:0] direction_average [2][4];   // d = -1, 1, -2, 2
  logic [7:0] chroma_average [2][2];      // Cb and Cr, dc = -1, 1
  logic [8:0] sum_ab [4], sum_ab3 [4];
  logic [7:0] range_low [7:12][4], range_high [7:12][4];

  always_ff @(posedge gclk_arith[2])
    if (gen_arith[2]) begin
      for (int y = 0; y < 4; y++)
        for (int d = -2; d <= 2; d++)
          distance_ab[y][d+2] <= distance(pixel_a[y+2+d], pixel_b[y+2-d]);
      for (int lane = 0; lane < 2; lane++) begin
        direction_average[lane][0] <= average(pixel_a[2+lane], pixel_b[4+lane]);
        direction_average[lane][1] <= average(pixel_a[4+lane], pixel_b[2+lane]);
        direction_average[lane][2] <= average(pixel_a[1+lane], pixel_b[5+lane]);
        direction_average[lane][3] <= average(pixel_a[5+lane], pixel_b[1+lane]);
      end
      for (int c = 0; c < 2; c++) begin
        chroma_average[c][0] <= average(chroma_a[0][c], chroma_b[2][c]);
        chroma_average[c][1] <= average(chroma_a[2][c], chroma_b[0][c]);
      end
      for (int s = 0; s < 4; s++) begin
        sum_ab[s]        <= 9'(sample(center_a, s)) + 9'(sample(center_b, s));
        sum_ab3[s]       <= 9'(sample(center_a3, s)) + 9'(sample(center_b3, s));
        range_low[7][s]  <= (sample(center_a, s) < sample(center_b, s)) ? sample(center_a, s) : sample(center_b, s);
        range_high[7][s] <= (sample(center_a, s) < sample(center_b, s)) ? sample(center_b, s) : sample(center_a, s);
      end
      for (int t = 8; t <= 12; t++)
        for (int s = 0; s < 4; s++) begin
          range_low[t][s]  <= range_low[t-1][s];
          range_high[t][s] <= range_high[t-1][s];
        end
    end

  // INTRA: DIRECTION COSTS AND VERTICAL FILTER PRODUCTS
  logic [9:0]         cost [2][5];
  logic [15:0]        product_inner [4];
  logic signed [17:0] product_outer [4];
  logic [7:0]         average_late [8:11][2][4];
  logic [7:0]         chroma_late [8:11][2][2];
  logic [3:0]         inside_late [8:10][2];    // direction average within the vertical range

  always_ff @(posedge gclk_arith[2])
    if (gen_arith[2]) begin
      for (int lane = 0; lane < 2; lane++)
        for (int d = 0; d < 5; d++)
          cost[lane][d] <= 10'(distance_ab[lane][d]) + 10'(distance_ab[lane+1][d]) + 10'(distance_ab[lane+2][d]);
      for (int lane = 0; lane < 2; lane++)
        for (int d = 0; d < 4; d++)
          inside_late[8][lane][d] <= direction_average[lane][d] >= range_low[7][2*lane] &&
                                     direction_average[lane][d] <= range_high[7][2*lane];
      for (int t = 9; t <= 10; t++)
        for (int lane = 0; lane < 2; lane++) inside_late[t][lane] <= inside_late[t-1][lane];
      for (int s = 0; s < 4; s++) begin
        product_inner[s] <= vtap * sum_ab[s];
        product_outer[s] <= $signed(vtap_outer) * $signed({1'b0, sum_ab3[s]});
      end
      for (int lane = 0; lane < 2; lane++)
        for (int d = 0; d < 4; d++) average_late[8][lane][d] <= direction_average[lane][d];
      for (int c = 0; c < 2; c++)
        for (int d = 0; d < 2; d++) chroma_late[8][c][d] <= chroma_average[c][d];
      for (int t = 9; t <= 11; t++) begin
        for (int lane = 0; lane < 2; lane++)
          for (int d = 0; d < 4; d++) average_late[t][lane][d] <= average_late[t-1][lane][d];
        for (int c = 0; c < 2; c++)
          for (int d = 0; d < 2; d++) chroma_late[t][c][d] <= chroma_late[t-1][c][d];
      end
    end

  // INTRA: DIRECTION CHOICE
  // Ties go to -1, then 1, -2 and 2. A direction whose average leaves the
  // vertical range is refused, and the pixel takes the filter.
  logic [9:0]         near_cost [2], far_cost [2], best_cost [2];
  logic               near_right [2], far_right [2];
  logic [9:0]         vertical_cost [9:10][2];
  logic               best_far [10:11][2], best_right [10:11][2];
  logic               take [2];
  logic signed [18:0] filter_sum [4];
  logic signed [10:0] filter_value [10:11][4];

  always_ff @(posedge gclk_arith[2])
    if (gen_arith[2]) begin
      for (int lane = 0; lane < 2; lane++) begin
        near_right[lane]        <= cost[lane][3] < cost[lane][1];
        near_cost[lane]         <= (cost[lane][3] < cost[lane][1]) ? cost[lane][3] : cost[lane][1];
        far_right[lane]         <= cost[lane][4] < cost[lane][0];
        far_cost[lane]          <= (cost[lane][4] < cost[lane][0]) ? cost[lane][4] : cost[lane][0];
        vertical_cost[9][lane]  <= cost[lane][2];

        best_far[10][lane]      <= far_cost[lane] < near_cost[lane];
        best_right[10][lane]    <= (far_cost[lane] < near_cost[lane]) ? far_right[lane] : near_right[lane];
        best_cost[lane]         <= (far_cost[lane] < near_cost[lane]) ? far_cost[lane] : near_cost[lane];
        vertical_cost[10][lane] <= vertical_cost[9][lane];

        take[lane]              <= 11'(best_cost[lane]) + 11'(edge_margin) < 11'(vertical_cost[10][lane]) &&
                                   inside_late[10][lane][{best_far[10][lane], best_right[10][lane]}];
        best_far[11][lane]      <= best_far[10][lane];
        best_right[11][lane]    <= best_right[10][lane];
      end
      for (int s = 0; s < 4; s++) begin
        filter_sum[s]       <= 19'(product_inner[s]) + 19'(product_outer[s]) + 19'sd64;
        filter_value[10][s] <= 11'(filter_sum[s] >>> 7);
        filter_value[11][s] <= filter_value[10][s];
      end
    end

  // INTRA: SELECT AND LIMIT
  // Chroma follows pixel 2q only when it took a direction of -2 or 2.
  logic signed [10:0] chosen [4];
  logic [7:0]         intra [13:16][4];

  always_ff @(posedge gclk_arith[2])
    if (gen_arith[2]) begin
      for (int lane = 0; lane < 2; lane++)
        chosen[2*lane] <= take[lane]
                          ? $signed({3'b0, average_late[11][lane][{best_far[11][lane], best_right[11][lane]}]})
                          : filter_value[11][2*lane];
      for (int c = 0; c < 2; c++)
        chosen[2*c+1] <= (take[0] && best_far[11][0])
                         ? $signed({3'b0, chroma_late[11][c][best_right[11][0]]})
                         : filter_value[11][2*c+1];
      for (int s = 0; s < 4; s++)
        intra[13][s] <= (chosen[s] < $signed({3'b0, range_low[12][s]}))  ? range_low[12][s]  :
                        (chosen[s] > $signed({3'b0, range_high[12][s]})) ? range_high[12][s] : chosen[s][7:0];
      for (int t = 14; t <= 16; t++)
        for (int s = 0; s < 4; s++) intra[t][s] <= intra[t-1][s];
    end

  // MOTION: WINDOW SUMS
  logic [8:0]  luma_inner_s [2], luma_inner_o [2];
  logic [7:0]  luma_edge_s [2], luma_edge_o [2];
  logic [9:0]  chroma_inner_s [2], chroma_inner_o [2];
  logic [8:0]  chroma_edge_s, chroma_edge_o;
  logic [10:0] sum_sy [2], sum_oy [2];
  logic [11:0] sum_sc, sum_oc;

  always_ff @(posedge gclk_motion[0])
    if (gen_motion[0]) begin
      luma_inner_s[0]   <= 9'(term_s[1]) + 9'(term_s[2]);
      luma_inner_s[1]   <= 9'(term_s[3]) + 9'(term_s[4]);
      luma_edge_s[0]    <= term_s[0];
      luma_edge_s[1]    <= term_s[5];
      luma_inner_o[0]   <= 9'(term_o[1]) + 9'(term_o[2]);
      luma_inner_o[1]   <= 9'(term_o[3]) + 9'(term_o[4]);
      luma_edge_o[0]    <= term_o[0];
      luma_edge_o[1]    <= term_o[5];
      chroma_inner_s[0] <= 10'(term_chroma_s[0]) + 10'(term_chroma_s[1]);
      chroma_inner_s[1] <= 10'(term_chroma_s[2]) + 10'(term_chroma_s[3]);
      chroma_edge_s     <= term_chroma_s[4];
      chroma_inner_o[0] <= 10'(term_chroma_o[0]) + 10'(term_chroma_o[1]);
      chroma_inner_o[1] <= 10'(term_chroma_o[2]) + 10'(term_chroma_o[3]);
      chroma_edge_o     <= term_chroma_o[4];

      // pixel 2q sums terms 0 to 4, pixel 2q + 1 terms 1 to 5
      for (int lane = 0; lane < 2; lane++) begin
        sum_sy[lane] <= 11'(luma_inner_s[0]) + 11'(luma_inner_s[1]) + 11'(luma_edge_s[lane]);
        sum_oy[lane] <= 11'(luma_inner_o[0]) + 11'(luma_inner_o[1]) + 11'(luma_edge_o[lane]);
      end
      sum_sc <= 12'(chroma_inner_s[0]) + 12'(chroma_inner_s[1]) + 12'(chroma_edge_s);
      sum_oc <= 12'(chroma_inner_o[0]) + 12'(chroma_inner_o[1]) + 12'(chroma_edge_o);
    end

  // MOTION: WEIGHTED SUMS AND CORING
  logic [18:0] product_sy [2], product_oy [2];
  logic [19:0] product_sc, product_oc;
  logic [20:0] weighted_s [2], weighted_o [2], limited_o [2], weighted_s_late [2];
  logic [15:0] motion_sum [2], excess [2];

  always_ff @(posedge gclk_motion[0])
    if (gen_motion[0]) begin
      for (int lane = 0; lane < 2; lane++) begin
        product_sy[lane] <= ksy * sum_sy[lane];
        product_oy[lane] <= koy * sum_oy[lane];
      end
      product_sc <= ksc * sum_sc;
      product_oc <= koc * sum_oc;

      for (int lane = 0; lane < 2; lane++) begin
        weighted_s[lane]      <= 21'(product_sy[lane]) + 21'(product_sc);
        weighted_o[lane]      <= 21'(product_oy[lane]) + 21'(product_oc);
        limited_o[lane]       <= (weighted_o[lane] < {weighted_s[lane][19:0], 1'b0}) ? weighted_o[lane]
                                                                                     : {weighted_s[lane][19:0], 1'b0};
        weighted_s_late[lane] <= weighted_s[lane];
        motion_sum[lane]      <= 16'((22'(weighted_s_late[lane]) + 22'(limited_o[lane])) >> 6);
        excess[lane]          <= (motion_sum[lane] > 16'(coring)) ? motion_sum[lane] - 16'(coring) : 16'd0;
      end
    end

  // MOTION: GAIN AND HISTORY
  logic [7:0]  hist_late [6:15];
  logic [23:0] product_gain [2], gain_rounded [2];
  logic [3:0]  motion4 [2], hist_max [2], hist_new [2];
  logic [4:0]  blend_k [2];

  always_comb
    for (int lane = 0; lane < 2; lane++) begin
      gain_rounded[lane] = product_gain[lane] + 24'd128;
      hist_max[lane]     = (motion4[lane] > hist_late[15][4*lane +: 4]) ? motion4[lane] : hist_late[15][4*lane +: 4];
    end

  always_ff @(posedge gclk_motion[1])
    if (gen_motion[1]) begin
      hist_late[6] <= window_hist[2];
      for (int t = 7; t <= 15; t++) hist_late[t] <= hist_late[t-1];
      for (int lane = 0; lane < 2; lane++) begin
        product_gain[lane] <= excess[lane] * gain;
        motion4[lane]      <= (gain_rounded[lane][23:12] != '0) ? 4'd15 : gain_rounded[lane][11:8];
        hist_new[lane]     <= hist_max[lane];
        blend_k[lane]      <= (hist_max[lane] == 4'd15) ? 5'd16 : {1'b0, hist_max[lane]};
      end
    end

  // HISTORY WORD
  // Four pairs fill a word, the first in bits 7:0.
  always_ff @(posedge gclk_motion[1] or negedge rst_n)
    if (!rst_n) hist_valid <= 1'b0;
    else if (gen_motion[1]) hist_valid <= !abort && valid[16] && hist_row[16] && hist_last[16];

  always_ff @(posedge gclk_motion[1])
    if (gen_motion[1] && valid[16] && hist_row[16]) hist_data <= {hist_new[1], hist_new[0], hist_data[31:8]};

  // MIX OPERANDS
  logic [4:0] k_pixel [2], k_chroma, k_fixed;
  logic [4:0] k_operand [4], keep_operand [4];
  logic [7:0] weave_operand [4], intra_operand [4];
  logic [4:0] k_luma [2];
  logic       show_blend;

  assign k_fixed  = (intra_job || di_mode == 2'd2) ? 5'd16 : 5'd0;
  assign k_chroma = (k_pixel[0] > k_pixel[1]) ? k_pixel[0] : k_pixel[1];

  always_comb
    for (int lane = 0; lane < 2; lane++) k_pixel[lane] = motion_job ? blend_k[lane] : k_fixed;

  always_ff @(posedge gclk_arith[3])
    if (gen_arith[3]) begin
      for (int s = 0; s < 4; s++) begin
        k_operand[s]     <= pass[16] ? 5'd0 : s[0] ? k_chroma : k_pixel[s/2];
        keep_operand[s]  <= pass[16] ? 5'd16 : 5'd16 - (s[0] ? k_chroma : k_pixel[s/2]);
        weave_operand[s] <= pass[16] ? sample(pass_word[16], s) : intra_job ? 8'd0 : sample(weave_word[16], s);
        intra_operand[s] <= pass[16] ? 8'd0 : intra[16][s];
      end
      for (int lane = 0; lane < 2; lane++) k_luma[lane] <= k_pixel[lane];
      show_blend <= !pass[16] && di_mode == 2'd3;
    end

  // MIX PRODUCTS
  logic [12:0] product_weave [4], product_intra [4];
  logic [7:0]  blend_picture [2];
  logic        show_blend_late;

  always_ff @(posedge gclk_arith[3])
    if (gen_arith[3]) begin
      for (int s = 0; s < 4; s++) begin
        product_weave[s] <= weave_operand[s] * keep_operand[s];
        product_intra[s] <= intra_operand[s] * k_operand[s];
      end
      for (int lane = 0; lane < 2; lane++) blend_picture[lane] <= blend_luma(k_luma[lane]);
      show_blend_late <= show_blend;
    end

  // ROUNDING
  always_ff @(posedge gclk_arith[3])
    if (gen_arith[3]) begin
      if (show_blend_late)
        out_data <= {blend_picture[0], 8'd128, blend_picture[1], 8'd128};
      else
        for (int s = 0; s < 4; s++)
          out_data[31 - 8*s -: 8] <= 8'((14'(product_weave[s]) + 14'(product_intra[s]) + 14'd8) >> 4);
    end

  assign out_valid = valid[19];

endmodule
