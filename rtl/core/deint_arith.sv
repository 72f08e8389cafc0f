// Motion-adaptive blend of one pixel pair a clock.
module deint_arith (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        in_valid,
  input  logic        in_pass,        // copy the F0 line
  input  logic        in_intra,       // interpolate without motion
  input  logic        in_hist_use,    // take h from the history buffer, else 0
  input  logic        in_hist_write,
  input  logic        in_hist_last,   // fourth pair of a history word
  input  logic [1:0]  in_a_buf,
  input  logic [1:0]  in_b_buf,
  input  logic        in_w_buf,
  input  logic        in_h_buf,
  input  logic [1:0]  in_h_sel,
  input  logic [7:0]  thresh,

  input  logic [95:0] f0_rdata,
  input  logic [95:0] f2_rdata,
  input  logic [63:0] f1_rdata,
  input  logic [63:0] h_rdata,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        hist_valid,
  output logic [31:0] hist_data
);

  // Samples are numbered 0 Y0, 1 Cb, 2 Y1, 3 Cr, and luma 0 and 1 are samples 0 and 2.
  function automatic logic [7:0] sample(input logic [31:0] word, input int s);
    return word[31 - 8*s -: 8];
  endfunction

  function automatic logic [7:0] abs_diff(input logic [7:0] x, input logic [7:0] y);
    return (x >= y) ? x - y : y - x;
  endfunction

  // CONTROL PIPELINE
  logic [9:2] valid;
  logic [6:2] pass, intra;
  logic [6:2] hist_write, hist_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid <= '0;
    else if (flush) valid <= '0;
    else valid <= {valid[8:2], in_valid};

  always_ff @(posedge clk) begin
    pass       <= {pass[5:2], in_pass};
    intra      <= {intra[5:2], in_intra};
    hist_write <= {hist_write[5:2], in_hist_write};
    hist_last  <= {hist_last[5:2], in_hist_last};
  end

  // LINE SELECT
  logic [31:0] a2_word, b2_word, a_word, b_word, w_word;
  logic [7:0]  h_byte;
  logic [31:0] h_word;

  assign h_word = h_rdata[in_h_buf*32 +: 32];

  always_ff @(posedge clk) begin
    a_word  <= f0_rdata[in_a_buf*32 +: 32];
    b_word  <= f0_rdata[in_b_buf*32 +: 32];
    a2_word <= f2_rdata[in_a_buf*32 +: 32];
    b2_word <= f2_rdata[in_b_buf*32 +: 32];
    w_word  <= in_pass ? f0_rdata[in_a_buf*32 +: 32] : f1_rdata[in_w_buf*32 +: 32];
    h_byte  <= in_hist_use ? h_word[in_h_sel*8 +: 8] : 8'h00;
  end

  // DIFFERENCES AND INTRA SUMS
  logic [7:0] diff_a [2], diff_b [2];
  logic [3:0] h_dec3 [2];
  logic [7:0] intra3 [4];
  logic [31:0] w3;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      diff_a[j] <= abs_diff(sample(a_word, 2*j), sample(a2_word, 2*j));
      diff_b[j] <= abs_diff(sample(b_word, 2*j), sample(b2_word, 2*j));
      h_dec3[j] <= (h_byte[4*j +: 4] == 4'd0) ? 4'd0 : h_byte[4*j +: 4] - 4'd1;
    end
    for (int s = 0; s < 4; s++)
      intra3[s] <= 8'((9'(sample(a_word, s)) + 9'(sample(b_word, s)) + 9'd1) >> 1);
    w3 <= w_word;
  end

  // MOTION
  logic [7:0]  motion4 [2];
  logic [7:0]  above5 [2];
  logic [3:0]  h_dec4 [2], h_dec5 [2];
  logic [7:0]  intra4 [4], intra5 [4], intra6 [4];
  logic [31:0] w4, w5, w6;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      motion4[j] <= (diff_a[j] > diff_b[j]) ? diff_a[j] : diff_b[j];
      above5[j]  <= (motion4[j] > thresh) ? motion4[j] - thresh : 8'd0;
    end
    h_dec4 <= h_dec3;
    h_dec5 <= h_dec4;
    intra4 <= intra3;
    intra5 <= intra4;
    intra6 <= intra5;
    w4 <= w3;
    w5 <= w4;
    w6 <= w5;
  end

  // HISTORY UPDATE AND BLEND FACTOR
  logic [3:0] scaled [2];
  logic [3:0] hist_new [2];
  logic [4:0] k6 [2];

  always_comb
    for (int j = 0; j < 2; j++) begin
      scaled[j]   = (above5[j] >= 8'd30) ? 4'd15 : 4'(above5[j] >> 1);
      hist_new[j] = (scaled[j] > h_dec5[j]) ? scaled[j] : h_dec5[j];
    end

  logic [3:0] hist_new6 [2];

  always_ff @(posedge clk)
    for (int j = 0; j < 2; j++) begin
      hist_new6[j] <= hist_new[j];
      k6[j]        <= (hist_new[j] == 4'd15) ? 5'd16 : {1'b0, hist_new[j]};
    end

  // HISTORY WORD
  always_ff @(posedge clk)
    if (valid[6] && hist_write[6]) hist_data <= {hist_new6[1], hist_new6[0], hist_data[31:8]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) hist_valid <= 1'b0;
    else hist_valid <= valid[6] && hist_write[6] && hist_last[6] && !flush;

  // MULTIPLIER OPERANDS
  logic [4:0] k_pair;
  logic [4:0] k_sample [4];
  logic [7:0] w_operand [4], intra_operand [4];
  logic [4:0] k_operand [4], weave_operand [4];

  assign k_pair = (k6[0] > k6[1]) ? k6[0] : k6[1];

  always_comb begin
    k_sample[0] = k6[0];
    k_sample[1] = k_pair;
    k_sample[2] = k6[1];
    k_sample[3] = k_pair;
  end

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++) begin
      k_operand[s]     <= pass[6] ? 5'd0 : intra[6] ? 5'd16 : k_sample[s];
      weave_operand[s] <= pass[6] ? 5'd16 : intra[6] ? 5'd0 : 5'd16 - k_sample[s];
      w_operand[s]     <= intra[6] ? 8'd0 : sample(w6, s);
      intra_operand[s] <= pass[6] ? 8'd0 : intra6[s];
    end

  // PRODUCTS
  logic [12:0] weave_product [4], intra_product [4];

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++) begin
      weave_product[s] <= 13'(w_operand[s]) * 13'(weave_operand[s]);
      intra_product[s] <= 13'(intra_operand[s]) * 13'(k_operand[s]);
    end

  // ROUNDING
  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      out_data[31 - 8*s -: 8] <= 8'((14'(weave_product[s]) + 14'(intra_product[s]) + 14'd8) >> 4);

  assign out_valid = valid[9];

endmodule
