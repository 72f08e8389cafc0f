// BT.1120 output formatter, two samples a clock on each of Y and C.
module output_formatter #(
  parameter int H_ACTIVE   = 1920,
  parameter int V_ACTIVE   = 1080,
  parameter int H_TOTAL    = 2200,   // 1080p60
  parameter int H_TOTAL_50 = 2640,   // 1080p50
  parameter int V_TOTAL    = 1125,
  parameter int V_START    = 42,
  parameter int FIFO_WORDS = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,

  input  logic        standard_select,  // 0 1080p60, 1 1080p50
  output logic        standard,         // in use for this frame

  output logic        frame_start,  // line 1, clock 0 of the raster
  input  logic        frame_matte,
  input  logic [23:0] matte_color,  // {Y, Cb, Cr}
  input  logic        frame_live,

  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  output logic        rd_ready,
  input  logic [$clog2(FIFO_WORDS+1)-1:0] outstanding,
  input  logic        port_lost,

  output logic        flush,         // reader holds its requests
  output logic        restart,       // reader fetches from restart_line on
  output logic [10:0] restart_line,

  output logic [19:0] vout_pix0,
  output logic [19:0] vout_pix1,
  output logic        ev_underflow,

  output logic [10:0] raster_line,
  output logic [10:0] raster_clock
);

  localparam int WORDS      = H_ACTIVE / 2;
  localparam int HALF_60    = H_TOTAL / 2;
  localparam int HALF_50    = H_TOTAL_50 / 2;
  localparam int H_BITS     = $clog2(HALF_50 > HALF_60 ? HALF_50 : HALF_60);
  localparam int COUNT_BITS = $clog2(FIFO_WORDS + 1);
  localparam int LEAD_60    = 1 + (256 + HALF_60 - 1) / HALF_60;  // restart at least 256 clocks ahead
  localparam int LEAD_50    = 1 + (256 + HALF_50 - 1) / HALF_50;
  localparam int LEAD_BITS  = $clog2((LEAD_60 > LEAD_50 ? LEAD_60 : LEAD_50) + 1);
  localparam logic [31:0] BLACK_PAIR = 32'h10801080;  // also the blanking level once extended

  typedef enum logic [2:0] {
    SEL_PAIR,      // four 8-bit samples, extended and clamped
    SEL_TRS_HIGH,  // 3FF 000
    SEL_TRS_LOW,   // 000 XYZ
    SEL_LINE,      // LN0 LN1
    SEL_CRC        // CR0 CR1
  } select_t;

  // STANDARD IN USE

  // Taken at every frame start. A reset holds frame_start, so the standard
  // follows the register through an output reset and a write pending at the
  // release lands in the first frame. Only power-on returns it to 1080p60.
  logic [H_BITS-1:0] sav_clock, last_clock;
  logic [LEAD_BITS-1:0] lead_lines;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      standard   <= 1'b0;
      sav_clock  <= H_BITS'(HALF_60 - 2);
      last_clock <= H_BITS'(HALF_60 - 1);
      lead_lines <= LEAD_BITS'(LEAD_60);
    end else if (frame_start) begin
      standard   <= standard_select;
      sav_clock  <= standard_select ? H_BITS'(HALF_50 - 2) : H_BITS'(HALF_60 - 2);
      last_clock <= standard_select ? H_BITS'(HALF_50 - 1) : H_BITS'(HALF_60 - 1);
      lead_lines <= standard_select ? LEAD_BITS'(LEAD_50) : LEAD_BITS'(LEAD_60);
    end

  // RASTER COUNTERS

  logic [H_BITS-1:0] h_count;
  logic [10:0]       line_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      h_count     <= '0;
      line_count  <= 11'd1;
      frame_start <= 1'b1;
    end else if (h_count == last_clock) begin
      h_count     <= '0;
      line_count  <= line_count == 11'(V_TOTAL) ? 11'd1 : line_count + 11'd1;
      frame_start <= line_count == 11'(V_TOTAL);
    end else begin
      h_count     <= h_count + 1'b1;
      frame_start <= 1'b0;
    end

  assign raster_line  = line_count;
  assign raster_clock = 11'(h_count);

  logic active_line, next_active_line, active_word;

  assign active_line      = line_count >= 11'(V_START) && line_count < 11'(V_START + V_ACTIVE);
  assign next_active_line = line_count >= 11'(V_START - 1) && line_count < 11'(V_START + V_ACTIVE - 1);
  assign active_word      = h_count < H_BITS'(WORDS);

  // HEAD POSITION

  // head_line and head_word give the raster position of the next word the
  // FIFO will deliver, whether it has arrived or not. Words of the previous
  // frame still outstanding at a frame start are counted in stale and go
  // first.
  logic                  live, display, matte_word;
  logic [10:0]           head_line;
  logic [H_BITS-1:0]     head_word;
  logic [COUNT_BITS-1:0] stale;
  logic                  late, due, show, taken, sent, underflow, behind;

  assign live       = frame_live && !frame_matte;
  assign display    = active_line && active_word && live;
  assign matte_word = active_line && active_word && frame_matte;

  assign late  = head_line < line_count || (head_line == line_count && head_word < h_count);
  assign due   = head_line == line_count && head_word == h_count;
  assign show  = display && due && stale == '0 && !flush;

  assign rd_ready  = (show || late || stale != '0 || flush) && !frame_start && !port_lost;
  assign taken     = rd_valid && rd_ready;
  assign sent      = taken && show;
  assign underflow = display && !sent && !port_lost;
  assign behind    = live && active_line && h_count == '0 && (stale != '0 || head_line < line_count);

  assign restart      = flush && outstanding == '0;
  assign restart_line = line_count + 11'(lead_lines);

  // On a frame start every word still outstanding belongs to the old frame.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stale <= '0;
    else if (frame_start)
      stale <= outstanding;
    else if (port_lost)
      stale <= '0;
    else if (taken && stale != '0)
      stale <= stale - 1'b1;

  // The reader stops requesting while flush is set, so outstanding only falls
  // and reaches zero once every requested word has been taken and dropped.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_line <= 11'(V_START);
      head_word <= '0;
      flush     <= 1'b0;
    end else if (frame_start) begin
      head_line <= 11'(V_START);
      head_word <= '0;
      flush     <= 1'b0;
    end else if (port_lost) begin
      flush <= 1'b0;
    end else if (restart) begin
      head_line <= restart_line;
      head_word <= '0;
      flush     <= 1'b0;
    end else begin
      if (behind && !flush)
        flush <= 1'b1;
      if (taken && stale == '0 && !flush) begin
        head_word <= head_word == H_BITS'(WORDS - 1) ? '0 : head_word + 1'b1;
        if (head_word == H_BITS'(WORDS - 1))
          head_line <= head_line + 11'd1;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ev_underflow <= 1'b0;
    else        ev_underflow <= underflow;

  // WORD SELECT

  function automatic logic [9:0] xyz(input logic v, input logic h);
    return {1'b1, 1'b0, v, h, v ^ h, h, v, v ^ h, 2'b00};
  endfunction

  select_t     sel_b;
  logic [31:0] pair_b;
  logic [9:0]  xyz_b;
  logic [10:0] line_b;
  logic        crc_on_b, crc_first_b;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sel_b       <= SEL_PAIR;
      pair_b      <= BLACK_PAIR;
      xyz_b       <= '0;
      line_b      <= '0;
      crc_on_b    <= 1'b0;
      crc_first_b <= 1'b0;
    end else begin
      line_b      <= line_count;
      crc_on_b    <= h_count <= H_BITS'(WORDS + 2);
      crc_first_b <= h_count == '0;

      if (sent)
        pair_b <= rd_data;
      else if (matte_word)
        pair_b <= {matte_color[23:16], matte_color[15:8], matte_color[23:16], matte_color[7:0]};
      else
        pair_b <= BLACK_PAIR;

      // The SAV flags the active samples that follow it, so its V bit is
      // that of the next line.
      if (h_count == H_BITS'(WORDS)) begin
        sel_b <= SEL_TRS_HIGH;
        xyz_b <= '0;
      end else if (h_count == H_BITS'(WORDS + 1)) begin
        sel_b <= SEL_TRS_LOW;
        xyz_b <= xyz(!active_line, 1'b1);
      end else if (h_count == H_BITS'(WORDS + 2)) begin
        sel_b <= SEL_LINE;
        xyz_b <= '0;
      end else if (h_count == H_BITS'(WORDS + 3)) begin
        sel_b <= SEL_CRC;
        xyz_b <= '0;
      end else if (h_count == sav_clock) begin
        sel_b <= SEL_TRS_HIGH;
        xyz_b <= '0;
      end else if (h_count == last_clock) begin
        sel_b <= SEL_TRS_LOW;
        xyz_b <= xyz(!next_active_line, 1'b0);
      end else begin
        sel_b <= SEL_PAIR;
        xyz_b <= '0;
      end
    end

  // SAMPLE FORMING

  function automatic logic [9:0] extend(input logic [7:0] sample);
    if (sample == 8'h00)      return 10'h004;
    else if (sample == 8'hFF) return 10'h3FB;
    else                      return {sample, 2'b00};
  endfunction

  logic [19:0] sample0_c, sample1_c;
  logic        crc_slot_c, crc_on_c, crc_first_c;
  logic [9:0]  ln0, ln1;

  assign ln0 = {~line_b[6], line_b[6:0], 2'b00};
  assign ln1 = {1'b1, 3'b000, line_b[10:7], 2'b00};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample0_c   <= {10'h040, 10'h200};
      sample1_c   <= {10'h040, 10'h200};
      crc_slot_c  <= 1'b0;
      crc_on_c    <= 1'b0;
      crc_first_c <= 1'b0;
    end else begin
      crc_slot_c  <= sel_b == SEL_CRC;
      crc_on_c    <= crc_on_b;
      crc_first_c <= crc_first_b;
      case (sel_b)
        SEL_TRS_HIGH: begin sample0_c <= {10'h3FF, 10'h3FF}; sample1_c <= '0; end
        SEL_TRS_LOW:  begin sample0_c <= '0; sample1_c <= {xyz_b, xyz_b}; end
        SEL_LINE:     begin sample0_c <= {ln0, ln0}; sample1_c <= {ln1, ln1}; end
        SEL_CRC:      begin sample0_c <= '0; sample1_c <= '0; end
        default: begin
          sample0_c <= {extend(pair_b[31:24]), extend(pair_b[23:16])};
          sample1_c <= {extend(pair_b[15:8]),  extend(pair_b[7:0])};
        end
      endcase
    end

  // LINE CRC

  function automatic logic [17:0] crc_word(input logic [17:0] crc, input logic [9:0] word);
    logic [17:0] next;
    next = crc;
    for (int i = 0; i < 10; i++)
      next = (next >> 1) ^ ((next[0] ^ word[i]) ? 18'h23000 : 18'h0);
    return next;
  endfunction

  logic [17:0] crc_y, crc_c;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc_y <= '0;
      crc_c <= '0;
    end else if (crc_on_c) begin
      crc_y <= crc_word(crc_word(crc_first_c ? '0 : crc_y, sample0_c[19:10]), sample1_c[19:10]);
      crc_c <= crc_word(crc_word(crc_first_c ? '0 : crc_c, sample0_c[9:0]),   sample1_c[9:0]);
    end

  // OUTPUT REGISTERS

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      vout_pix0 <= {10'h040, 10'h200};
      vout_pix1 <= {10'h040, 10'h200};
    end else if (crc_slot_c) begin
      vout_pix0 <= {~crc_y[8],  crc_y[8:0],  ~crc_c[8],  crc_c[8:0]};
      vout_pix1 <= {~crc_y[17], crc_y[17:9], ~crc_c[17], crc_c[17:9]};
    end else begin
      vout_pix0 <= sample0_c;
      vout_pix1 <= sample1_c;
    end

endmodule
