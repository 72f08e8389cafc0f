// Character window over the blended picture, with its cell and font RAMs.
module char_layer (
  input  logic               clk,
  input  logic               char_clk,     // gated while the window is off
  input  logic               char_enable,

  // JOB
  input  logic               job_begin,
  input  logic [7:0]         columns,
  input  logic [7:0]         fg_alpha,
  input  logic [7:0]         bg_alpha,
  input  logic [15:0][23:0]  colours,

  // RAM WRITES
  input  logic               cell_write,
  input  logic [11:0]        cell_write_address,
  input  logic [16:0]        cell_write_data,
  input  logic               font_write,
  input  logic [11:0]        font_write_address,
  input  logic [7:0]         font_write_data,

  // PAIR POSITION
  input  logic               valid1,
  input  logic               row_first1,
  input  logic [10:0]        pair_u1,      // u >> 1
  input  logic signed [11:0] window_v1,
  input  logic               in_window1,

  output logic [31:0]        colour22,     // {Y0, Cb, Y1, Cr}
  output logic [26:0]        alpha23       // a' of pixel 0, pixel 1 and chroma
);

  function automatic logic [8:0] alpha_scale(input logic [7:0] alpha);
    return {1'b0, alpha} + 9'(alpha[7]);
  endfunction

  function automatic logic [7:0] pair_chroma(input logic [7:0] c0, input logic [7:0] c1,
                                             input logic [7:0] p0, input logic [7:0] p1);
    if (p0 == 8'd0) return c1;
    if (p1 == 8'd0) return c0;
    return 8'((9'(c0) + 9'(c1) + 9'd1) >> 1);
  endfunction

  // CELL ROW BASE
  // The first pair of each cell row below the first adds CHAR_COLUMNS, so the
  // base is (v >> 4) * CHAR_COLUMNS without a multiplier.
  logic [11:0] row_base;
  logic [8:0]  window_u2;                  // u[11:3]
  logic [3:0]  font_row2;
  logic [1:0]  pixel_pair2;                // u[2:1], u is even
  logic        in_window2;

  always_ff @(posedge char_clk)
    if (char_enable) begin
      if (job_begin)
        row_base <= '0;
      else if (valid1 && row_first1 && !window_v1[11] && window_v1 != '0 && window_v1[3:0] == 4'd0)
        row_base <= row_base + 12'(columns);
      window_u2   <= pair_u1[10:2];
      font_row2   <= window_v1[3:0];
      pixel_pair2 <= pair_u1[1:0];
      in_window2  <= in_window1;
    end

  // CELL ADDRESS
  // The address is formed early and waits until the cell and font reads land
  // just ahead of the blend over L2.
  logic [11:0] cell_address [3:17];
  logic [3:0]  font_row [3:19];
  logic [1:0]  pixel_pair [3:20];
  logic        in_window [3:20];

  always_ff @(posedge char_clk)
    if (char_enable) begin
      cell_address[3] <= row_base + 12'(window_u2);
      font_row[3]     <= font_row2;
      pixel_pair[3]   <= pixel_pair2;
      in_window[3]    <= in_window2;
      for (int s = 4; s <= 17; s++) cell_address[s] <= cell_address[s-1];
      for (int s = 4; s <= 19; s++) font_row[s] <= font_row[s-1];
      for (int s = 4; s <= 20; s++) begin
        pixel_pair[s] <= pixel_pair[s-1];
        in_window[s]  <= in_window[s-1];
      end
    end

  // CELL READ
  logic [16:0] cell_read18, cell_written18;
  logic        cell_hit18;

  vpu_ram_dp #(.WIDTH(17), .DEPTH(4096)) cell_ram (
    .wclk (clk),
    .we   (cell_write),
    .waddr(cell_write_address),
    .wdata(cell_write_data),
    .rclk (char_clk),
    .re   (char_enable),
    .raddr(cell_address[17]),
    .rdata(cell_read18));

  // A read that meets a write of its entry takes the written value, because
  // the silicon RAM returns unknown data on that clock.
  always_ff @(posedge char_clk)
    if (char_enable) begin
      cell_hit18     <= cell_write && (cell_write_address == cell_address[17]);
      cell_written18 <= cell_write_data;
    end

  logic [16:0] cell19;

  always_ff @(posedge char_clk)
    if (char_enable) cell19 <= cell_hit18 ? cell_written18 : cell_read18;

  // FONT READ AND COLOURS
  logic [7:0]  font_read20, font_written20;
  logic        font_hit20;
  logic [11:0] font_address19;
  logic [23:0] fg_colour20, bg_colour20;
  logic        bg_clear20;

  assign font_address19 = {cell19[7:0], font_row[19]};

  vpu_ram_dp #(.WIDTH(8), .DEPTH(4096)) font_ram (
    .wclk (clk),
    .we   (font_write),
    .waddr(font_write_address),
    .wdata(font_write_data),
    .rclk (char_clk),
    .re   (char_enable),
    .raddr(font_address19),
    .rdata(font_read20));

  always_ff @(posedge char_clk)
    if (char_enable) begin
      font_hit20     <= font_write && (font_write_address == font_address19);
      font_written20 <= font_write_data;
      fg_colour20    <= colours[cell19[15:12]];
      bg_colour20    <= colours[cell19[11:8]];
      bg_clear20     <= cell19[16];
    end

  // PIXELS
  // Bit 7 of a font row is the leftmost pixel of the cell.
  logic [7:0]  font_bits;
  logic        foreground [2];
  logic [23:0] pixel_colour21 [2];
  logic [7:0]  pixel_alpha21 [2];

  assign font_bits = font_hit20 ? font_written20 : font_read20;

  always_comb
    for (int j = 0; j < 2; j++)
      foreground[j] = font_bits[3'd7 - {pixel_pair[20], 1'b0} - 3'(j)];

  always_ff @(posedge char_clk)
    if (char_enable)
      for (int j = 0; j < 2; j++) begin
        pixel_colour21[j] <= foreground[j] ? fg_colour20 : bg_colour20;
        pixel_alpha21[j]  <= !in_window[20] ? 8'd0 :
                             foreground[j] ? fg_alpha :
                             bg_clear20 ? 8'd0 : bg_alpha;
      end

  // PAIR
  logic [7:0] alpha22 [2];
  logic [7:0] chroma_alpha;

  assign chroma_alpha = 8'((9'(alpha22[0]) + 9'(alpha22[1]) + 9'd1) >> 1);

  always_ff @(posedge char_clk)
    if (char_enable) begin
      colour22 <= {pixel_colour21[0][23:16],
                   pair_chroma(pixel_colour21[0][15:8], pixel_colour21[1][15:8], pixel_alpha21[0], pixel_alpha21[1]),
                   pixel_colour21[1][23:16],
                   pair_chroma(pixel_colour21[0][7:0], pixel_colour21[1][7:0], pixel_alpha21[0], pixel_alpha21[1])};
      alpha22[0] <= pixel_alpha21[0];
      alpha22[1] <= pixel_alpha21[1];
      alpha23  <= {alpha_scale(alpha22[0]), alpha_scale(alpha22[1]), alpha_scale(chroma_alpha)};
    end

endmodule
