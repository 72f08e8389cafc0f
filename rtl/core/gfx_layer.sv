// Graphics plane fetch through channel A port 4, palette and graphics alpha.
module gfx_layer #(
  parameter int H_ACTIVE = 1920,
  parameter int V_ACTIVE = 1080
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gfx_clk,             // fetch and palette reads, gated while the plane is off
  input  logic        gfx_enable,

  // JOB
  input  logic        job_begin,
  input  logic        job_abort,
  input  logic        job_on,
  input  logic        job_plane,
  input  logic [7:0]  job_alpha,

  // PORT 4
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [23:0] cmd_addr,
  output logic [8:0]  cmd_len,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [31:0] rd_data,
  input  logic        far_reset,

  // PALETTE WRITES
  input  logic        palette_write,
  input  logic [7:0]  palette_write_address,
  input  logic [31:0] palette_write_data,

  // PAIRS
  input  logic        take,
  input  logic        take_odd,
  output logic        word_ready,
  output logic [31:0] colour18,            // {Y0, Cb, Y1, Cr}
  output logic [26:0] alpha19              // a' of pixel 0, pixel 1 and chroma
);

  localparam int LINE_STRIDE      = 1 << $clog2(H_ACTIVE / 2);
  localparam int SLOT_WORDS       = V_ACTIVE * LINE_STRIDE;
  localparam int HIST_STRIDE      = 1 << $clog2(H_ACTIVE / 8);
  localparam int HIST_PLANE_WORDS = (V_ACTIVE / 2) * HIST_STRIDE;
  localparam int ROW_WORDS        = H_ACTIVE / 4;
  localparam int GFX_STRIDE       = 1 << $clog2(ROW_WORDS);
  localparam int GFX_PLANE_WORDS  = V_ACTIVE * GFX_STRIDE;
  localparam int GFX_BASE         = 8 * SLOT_WORDS + 2 * HIST_PLANE_WORDS;
  localparam int CW               = $clog2(ROW_WORDS + 1);
  localparam int PW               = 13;    // words commanded and not yet popped, at most 16 x 256 + 512

  function automatic logic [8:0] burst_length(input logic [7:0] offset, input logic [CW-1:0] left);
    logic [8:0] room;
    room = 9'd256 - {1'b0, offset};
    return (32'(left) < 32'(room)) ? 9'(left) : room;
  endfunction

  function automatic logic [8:0] alpha_scale(input logic [7:0] alpha);
    return {1'b0, alpha} + 9'(alpha[7]);
  endfunction

  function automatic logic [7:0] pair_chroma(input logic [7:0] c0, input logic [7:0] c1,
                                             input logic [7:0] p0, input logic [7:0] p1);
    if (p0 == 8'd0) return c1;
    if (p1 == 8'd0) return c0;
    return 8'((9'(c0) + 9'(c1) + 9'd1) >> 1);
  endfunction

  // FETCH
  logic [23:0]   plane_base;
  logic          accept, row_end, last_row;
  logic [10:0]   fetch_row;
  logic [23:0]   row_address;
  logic [CW-1:0] row_left;

  assign plane_base = job_plane ? 24'(GFX_BASE + GFX_PLANE_WORDS) : 24'(GFX_BASE);
  assign accept     = cmd_valid && cmd_ready;
  assign row_end    = 32'(cmd_len) == 32'(row_left);
  assign last_row   = fetch_row == 11'(V_ACTIVE - 1);

  // A far reset ends the fetch of the job in progress, which the job
  // sequencer abandons. The job_on term keeps the fetch idle when test_en
  // holds the gate open with the plane off.
  always_ff @(posedge gfx_clk or negedge rst_n)
    if (!rst_n) cmd_valid <= 1'b0;
    else if (gfx_enable) begin
      if (job_abort || far_reset) cmd_valid <= 1'b0;
      else if (job_begin) cmd_valid <= job_on;
      else if (accept && row_end && last_row) cmd_valid <= 1'b0;
    end

  always_ff @(posedge gfx_clk)
    if (gfx_enable) begin
      if (job_begin) begin
        fetch_row   <= '0;
        row_address <= plane_base;
        row_left    <= CW'(ROW_WORDS);
        cmd_addr    <= plane_base;
        cmd_len     <= burst_length(plane_base[7:0], CW'(ROW_WORDS));
      end else if (accept) begin
        if (row_end) begin
          fetch_row   <= fetch_row + 1'b1;
          row_address <= row_address + 24'(GFX_STRIDE);
          row_left    <= CW'(ROW_WORDS);
          cmd_addr    <= row_address + 24'(GFX_STRIDE);
          cmd_len     <= burst_length(row_address[7:0] + 8'(GFX_STRIDE), CW'(ROW_WORDS));
        end else begin
          row_left <= row_left - CW'(cmd_len);
          cmd_addr <= cmd_addr + 24'(cmd_len);
          cmd_len  <= burst_length(cmd_addr[7:0] + cmd_len[7:0], row_left - CW'(cmd_len));
        end
      end
    end

  // WORDS IN FLIGHT
  // Reads of an abandoned job still arrive after job_abort, because only a far
  // reset clears the bridge. They are counted here and dropped as they come.
  logic [PW-1:0] words_pending, pending_next, words_discard;
  logic [1:0]    holder_count;
  logic          discarding, pop, load, consume;

  assign discarding   = words_discard != '0;
  assign rd_ready     = discarding || (holder_count != 2'd2);
  assign pop          = rd_valid && rd_ready;
  assign load         = pop && !discarding;
  assign consume      = take && take_odd && job_on;
  assign pending_next = words_pending + (accept ? PW'(cmd_len) : PW'(0)) - PW'(pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      words_pending <= '0;
      words_discard <= '0;
    end else if (far_reset) begin
      words_pending <= '0;
      words_discard <= '0;
    end else begin
      words_pending <= pending_next;
      if (job_abort) words_discard <= pending_next;
      else if (pop && discarding) words_discard <= words_discard - 1'b1;
    end

  // WORD HOLDER
  // Two words are held so that the FIFO pop never waits for the pair that
  // takes the head word.
  logic [31:0] holder_head, holder_tail;

  assign word_ready = holder_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) holder_count <= '0;
    else if (job_abort || far_reset) holder_count <= '0;
    else holder_count <= holder_count + 2'(load) - 2'(consume);

  always_ff @(posedge clk)
    case ({load, consume})
      2'b10:
        if (holder_count == 2'd0) holder_head <= rd_data;
        else holder_tail <= rd_data;
      2'b01:
        holder_head <= holder_tail;
      2'b11:
        if (holder_count == 2'd1) holder_head <= rd_data;
        else begin
          holder_head <= holder_tail;
          holder_tail <= rd_data;
        end
      default: ;
    endcase

  // PALETTE INDEX
  // The indices wait here so that the palette read and the alpha products
  // land just ahead of the blend over L1.
  logic [15:0] index [1:13];               // {odd pixel, even pixel}

  always_ff @(posedge gfx_clk)
    if (gfx_enable) begin
      index[1] <= take_odd ? holder_head[31:16] : holder_head[15:0];
      for (int s = 2; s <= 13; s++) index[s] <= index[s-1];
    end

  // PALETTE
  logic [31:0] entry_even14, entry_odd14, written14;
  logic        hit_even14, hit_odd14;

  vpu_ram_dp #(.WIDTH(32), .DEPTH(256)) palette_even (
    .wclk (clk),
    .we   (palette_write),
    .waddr(palette_write_address),
    .wdata(palette_write_data),
    .rclk (gfx_clk),
    .re   (gfx_enable),
    .raddr(index[13][7:0]),
    .rdata(entry_even14));

  vpu_ram_dp #(.WIDTH(32), .DEPTH(256)) palette_odd (
    .wclk (clk),
    .we   (palette_write),
    .waddr(palette_write_address),
    .wdata(palette_write_data),
    .rclk (gfx_clk),
    .re   (gfx_enable),
    .raddr(index[13][15:8]),
    .rdata(entry_odd14));

  // A read that meets a write of its entry takes the written word, because
  // the silicon RAM returns unknown data on that clock.
  always_ff @(posedge gfx_clk)
    if (gfx_enable) begin
      hit_even14 <= palette_write && (palette_write_address == index[13][7:0]);
      hit_odd14  <= palette_write && (palette_write_address == index[13][15:8]);
      written14  <= palette_write_data;
    end

  logic [31:0] even15, odd15;

  always_ff @(posedge gfx_clk)
    if (gfx_enable) begin
      even15 <= hit_even14 ? written14 : entry_even14;
      odd15  <= hit_odd14 ? written14 : entry_odd14;
    end

  // GRAPHICS ALPHA
  logic [7:0]  alpha_operand16 [2];
  logic [8:0]  scale_operand16;
  logic [31:0] colour16, colour17;
  logic [16:0] alpha_product17 [2];
  logic [7:0]  alpha18 [2];
  logic [7:0]  chroma_alpha;

  assign chroma_alpha = 8'((9'(alpha18[0]) + 9'(alpha18[1]) + 9'd1) >> 1);

  always_ff @(posedge gfx_clk)
    if (gfx_enable) begin
      alpha_operand16[0] <= even15[31:24];
      alpha_operand16[1] <= odd15[31:24];
      scale_operand16    <= alpha_scale(job_alpha);
      colour16           <= {even15[23:16],
                             pair_chroma(even15[15:8], odd15[15:8], even15[31:24], odd15[31:24]),
                             odd15[23:16],
                             pair_chroma(even15[7:0], odd15[7:0], even15[31:24], odd15[31:24])};

      for (int j = 0; j < 2; j++)
        alpha_product17[j] <= 17'(alpha_operand16[j]) * 17'(scale_operand16);
      colour17 <= colour16;

      for (int j = 0; j < 2; j++)
        alpha18[j] <= 8'((alpha_product17[j] + 17'd128) >> 8);
      colour18 <= colour17;

      alpha19 <= {alpha_scale(alpha18[0]), alpha_scale(alpha18[1]), alpha_scale(chroma_alpha)};
    end

endmodule
