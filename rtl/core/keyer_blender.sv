// Luma and chroma keyer and blender of five layers, 28 clocks from admission to the FIFO.
module keyer_blender (
  input  logic        clk,
  input  logic        key_clk,             // gated while both keys are off
  input  logic        key_enable,

  // JOB
  input  logic        luma_key_on,
  input  logic        chroma_key_on,
  input  logic [7:0]  lkey_low,
  input  logic [7:0]  lkey_high,
  input  logic [7:0]  lkey_gain,
  input  logic [7:0]  ckey_cb,
  input  logic [7:0]  ckey_cr,
  input  logic [16:0] ckey_radius,
  input  logic [11:0] ckey_gain,
  input  logic [7:0]  video_alpha,
  input  logic [23:0] matte,               // {Y, Cb, Cr}
  input  logic        gfx_on,
  input  logic        char_on,
  input  logic        tally_lit,           // ungated job copy of the tally state
  input  logic [23:0] tally_colour,        // {Y, Cb, Cr}

  // LAYERS
  input  logic [31:0] video1,              // {Y0, Cb, Y1, Cr}
  input  logic [31:0] gfx_colour18,
  input  logic [26:0] gfx_alpha19,         // a' of pixel 0, pixel 1 and chroma
  input  logic [31:0] char_colour22,
  input  logic [26:0] char_alpha23,
  input  logic        tally_border26,      // from a gated generator, unknown until it first runs

  output logic [7:0]  video_alpha15,       // av_0
  output logic [31:0] blended              // clamped L4, written into the FIFO at clock 28
);

  // Samples are numbered 0 Y0, 1 Cb, 2 Y1, 3 Cr. Luma takes the alpha of its
  // own pixel and chroma the mean of both.
  function automatic logic [7:0] sample(input logic [31:0] word, input int s);
    return word[31 - 8*s -: 8];
  endfunction

  function automatic logic [8:0] lane_scale(input logic [26:0] scales, input int s);
    return (s == 0) ? scales[26:18] : (s == 2) ? scales[17:9] : scales[8:0];
  endfunction

  function automatic logic [8:0] alpha_scale(input logic [7:0] alpha);
    return {1'b0, alpha} + 9'(alpha[7]);
  endfunction

  function automatic logic signed [8:0] difference(input logic [7:0] top, input logic [7:0] bottom);
    return $signed({1'b0, top}) - $signed({1'b0, bottom});
  endfunction

  function automatic logic [7:0] blend_sum(input logic [7:0] bottom, input logic signed [17:0] product);
    logic signed [8:0] rounded;
    rounded = 9'((product + 18'sd128) >>> 8);
    return 8'($signed({1'b0, bottom}) + rounded);
  endfunction

  logic [31:0] matte_pair;

  assign matte_pair = {matte[23:16], matte[15:8], matte[23:16], matte[7:0]};

  // LUMA DISTANCE, CHROMA DIFFERENCE
  logic [7:0]        luma_distance2 [2];
  logic signed [8:0] cb_difference2, cr_difference2;

  function automatic logic [7:0] luma_distance(input logic [7:0] luma);
    logic [7:0] below, above;
    below = (luma < lkey_low) ? lkey_low - luma : 8'd0;
    above = (luma > lkey_high) ? luma - lkey_high : 8'd0;
    return (below > above) ? below : above;
  endfunction

  always_ff @(posedge key_clk)
    if (key_enable) begin
      for (int j = 0; j < 2; j++)
        luma_distance2[j] <= luma_distance(sample(video1, 2*j));
      cb_difference2 <= difference(sample(video1, 1), ckey_cb);
      cr_difference2 <= difference(sample(video1, 3), ckey_cr);
    end

  // LUMA GAIN AND CHROMA SQUARES
  logic [7:0]         luma_operand3 [2];
  logic [7:0]         luma_gain3;
  logic signed [8:0]  cb_operand3, cr_operand3;
  logic [15:0]        luma_product4 [2];
  logic [16:0]        cb_square4, cr_square4;

  always_ff @(posedge key_clk)
    if (key_enable) begin
      for (int j = 0; j < 2; j++) luma_operand3[j] <= luma_distance2[j];
      luma_gain3    <= lkey_gain;
      cb_operand3   <= cb_difference2;
      cr_operand3   <= cr_difference2;

      for (int j = 0; j < 2; j++)
        luma_product4[j] <= 16'(luma_operand3[j]) * 16'(luma_gain3);
      cb_square4 <= 17'(18'(cb_operand3) * 18'(cb_operand3));
      cr_square4 <= 17'(18'(cr_operand3) * 18'(cr_operand3));
    end

  // LUMA ALPHA, CHROMA DISTANCE
  logic [7:0]  luma_alpha [5:9][2];
  logic [16:0] distance5, excess6;
  logic [11:0] luma_rounded [2];

  always_comb
    for (int j = 0; j < 2; j++)
      luma_rounded[j] = 12'((17'(luma_product4[j]) + 17'd8) >> 4);

  always_ff @(posedge key_clk)
    if (key_enable) begin
      for (int j = 0; j < 2; j++)
        luma_alpha[5][j] <= !luma_key_on ? 8'd255 :
                            (luma_rounded[j] > 12'd255) ? 8'd255 : luma_rounded[j][7:0];
      distance5 <= cb_square4 + cr_square4;

      excess6 <= (distance5 > ckey_radius) ? distance5 - ckey_radius : 17'd0;
      for (int s = 6; s <= 9; s++)
        for (int j = 0; j < 2; j++) luma_alpha[s][j] <= luma_alpha[s-1][j];
    end

  // CHROMA GAIN
  logic [16:0] excess_operand7;
  logic [11:0] chroma_gain7;
  logic [28:0] chroma_product8;
  logic [20:0] chroma_rounded;
  logic [7:0]  chroma_alpha9;

  assign chroma_rounded = 21'((30'(chroma_product8) + 30'd128) >> 8);

  always_ff @(posedge key_clk)
    if (key_enable) begin
      excess_operand7 <= excess6;
      chroma_gain7    <= ckey_gain;
      chroma_product8 <= 29'(excess_operand7) * 29'(chroma_gain7);
      chroma_alpha9   <= !chroma_key_on ? 8'd255 :
                         (chroma_rounded > 21'd255) ? 8'd255 : chroma_rounded[7:0];
    end

  // KEY COMBINATION
  logic [7:0]  luma_operand10 [2];
  logic [8:0]  chroma_scale10;
  logic [16:0] key_product11 [2];
  logic [7:0]  key12 [2];

  always_ff @(posedge key_clk)
    if (key_enable) begin
      chroma_scale10 <= alpha_scale(chroma_alpha9);
      for (int j = 0; j < 2; j++) begin
        luma_operand10[j] <= luma_alpha[9][j];
        key_product11[j] <= 17'(luma_operand10[j]) * 17'(chroma_scale10);
        key12[j]         <= 8'((key_product11[j] + 17'd128) >> 8);
      end
    end

  // VIDEO MINUS MATTE
  logic signed [8:0] video_difference [2:15][4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++)
      video_difference[2][s] <= difference(sample(video1, s), sample(matte_pair, s));
    for (int t = 3; t <= 15; t++)
      for (int s = 0; s < 4; s++) video_difference[t][s] <= video_difference[t-1][s];
  end

  // VIDEO ALPHA
  // With both keys off the keyer is stopped and every pixel takes 255.
  logic [7:0]  key_operand13 [2];
  logic [8:0]  video_scale13;
  logic [16:0] video_product14 [2];
  logic [7:0]  pixel_alpha [2];
  logic [7:0]  video_chroma_alpha;
  logic [26:0] video_scale15;

  always_comb begin
    for (int j = 0; j < 2; j++)
      pixel_alpha[j] = 8'((video_product14[j] + 17'd128) >> 8);
    video_chroma_alpha = 8'((9'(pixel_alpha[0]) + 9'(pixel_alpha[1]) + 9'd1) >> 1);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++)
      key_operand13[j] <= (luma_key_on || chroma_key_on) ? key12[j] : 8'd255;
    video_scale13 <= alpha_scale(video_alpha);

    for (int j = 0; j < 2; j++)
      video_product14[j] <= 17'(key_operand13[j]) * 17'(video_scale13);

    video_alpha15 <= pixel_alpha[0];
    video_scale15 <= {alpha_scale(pixel_alpha[0]), alpha_scale(pixel_alpha[1]), alpha_scale(video_chroma_alpha)};
  end

  // VIDEO OVER MATTE
  logic signed [8:0]  video_operand16 [4];
  logic signed [9:0]  video_scale16 [4];
  logic signed [17:0] video_blend17 [4];
  logic [7:0]         layer1_18 [4];

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++) begin
      video_operand16[s] <= video_difference[15][s];
      video_scale16[s]   <= $signed({1'b0, lane_scale(video_scale15, s)});
      video_blend17[s]   <= 18'(video_operand16[s]) * 18'(video_scale16[s]);
      layer1_18[s]       <= blend_sum(sample(matte_pair, s), video_blend17[s]);
    end

  // GRAPHICS OVER L1
  // Both operands of a disabled layer are forced to 0, because its gated
  // registers hold unknown values after power-up in the silicon model.
  logic signed [8:0]  gfx_difference19 [4], gfx_operand20 [4];
  logic signed [9:0]  gfx_scale20 [4];
  logic signed [17:0] gfx_blend21 [4];
  logic [7:0]         layer1_19 [4], layer1_20 [4], layer1_21 [4];
  logic [7:0]         layer2_22 [4];

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++) begin
      gfx_difference19[s] <= difference(sample(gfx_colour18, s), layer1_18[s]);
      layer1_19[s]        <= layer1_18[s];

      gfx_operand20[s] <= gfx_on ? gfx_difference19[s] : 9'sd0;
      gfx_scale20[s]   <= gfx_on ? $signed({1'b0, lane_scale(gfx_alpha19, s)}) : 10'sd0;
      layer1_20[s]     <= layer1_19[s];

      gfx_blend21[s] <= 18'(gfx_operand20[s]) * 18'(gfx_scale20[s]);
      layer1_21[s]   <= layer1_20[s];

      layer2_22[s] <= blend_sum(layer1_21[s], gfx_blend21[s]);
    end

  // CHARACTERS OVER L2
  logic signed [8:0]  char_difference23 [4], char_operand24 [4];
  logic signed [9:0]  char_scale24 [4];
  logic signed [17:0] char_blend25 [4];
  logic [7:0]         layer2_23 [4], layer2_24 [4], layer2_25 [4];
  logic [7:0]         layer3_26 [4];

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++) begin
      char_difference23[s] <= difference(sample(char_colour22, s), layer2_22[s]);
      layer2_23[s]         <= layer2_22[s];

      char_operand24[s] <= char_on ? char_difference23[s] : 9'sd0;
      char_scale24[s]   <= char_on ? $signed({1'b0, lane_scale(char_alpha23, s)}) : 10'sd0;
      layer2_24[s]      <= layer2_23[s];

      char_blend25[s] <= 18'(char_operand24[s]) * 18'(char_scale24[s]);
      layer2_25[s]    <= layer2_24[s];

      layer3_26[s] <= blend_sum(layer2_25[s], char_blend25[s]);
    end

  // TALLY OVER L3
  // The generator's flag counts only under the ungated copy of the state,
  // because a closed gate leaves its last flag in place.
  logic [31:0] tally_pair;
  logic [7:0]  layer4_27 [4];

  assign tally_pair = {tally_colour[23:16], tally_colour[15:8], tally_colour[23:16], tally_colour[7:0]};

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      layer4_27[s] <= (tally_lit && tally_border26) ? sample(tally_pair, s) : layer3_26[s];

  // CLAMP
  always_comb
    for (int s = 0; s < 4; s++)
      blended[31 - 8*s -: 8] = (layer4_27[s] == 8'd0) ? 8'd1 :
                               (layer4_27[s] == 8'd255) ? 8'd254 : layer4_27[s];

endmodule
