// Output domain: triple-buffer owner, frame reader and BT.1120 formatter.
module output_path #(
  parameter int H_ACTIVE   = 1920,
  parameter int V_ACTIVE   = 1080,
  parameter int H_TOTAL    = 2200,
  parameter int H_TOTAL_50 = 2640,
  parameter int V_TOTAL    = 1125,
  parameter int V_START    = 42,
  parameter int FIFO_WORDS = 1024   // read FIFO of channel B port 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,

  // triple-buffer messages from the core
  output logic        tb_in_rd_en,
  input  logic [31:0] tb_in_rd_data,
  input  logic        tb_in_rd_empty,
  input  logic        tb_in_r_open,
  input  logic        tb_in_r_far_reset,

  // triple-buffer messages to the core
  output logic        tb_out_wr_en,
  output logic [31:0] tb_out_wr_data,
  input  logic        tb_out_wr_full,
  input  logic        tb_out_w_open,
  input  logic        tb_out_w_far_reset,

  // channel B port 0
  output logic        fr_cmd_valid,
  input  logic        fr_cmd_ready,
  output logic        fr_cmd_write,
  output logic [23:0] fr_cmd_addr,
  output logic [8:0]  fr_cmd_len,
  input  logic        fr_rd_valid,
  output logic        fr_rd_ready,
  input  logic [31:0] fr_rd_data,
  input  logic        fr_port_open,
  input  logic        fr_far_reset,

  input  logic        input_lost_async,
  input  logic        stale_async,      // held frame stale after a core or memory reset

  input  logic        cfg_loss_matte,
  input  logic [23:0] cfg_matte,     // {Y, Cb, Cr}
  input  logic        cfg_standard,  // 0 1080p60, 1 1080p50

  output logic [19:0] vout_pix0,
  output logic [19:0] vout_pix1,

  output logic        ev_frames_shown,
  output logic        ev_frames_repeated,
  output logic        ev_frames_dropped,
  output logic        ev_underflows,
  output logic        ev_matte_frames,
  output logic        status_shown_valid,
  output logic [1:0]  status_shown_index,
  output logic        status_input_lost,
  output logic        status_stale,
  output logic        status_standard,

  output logic [10:0] probe_line,
  output logic [10:0] probe_clock,
  output logic        probe_frame_start,
  output logic        probe_frame_live,
  output logic        probe_frame_matte
);

  /* verilator lint_off UNUSEDSIGNAL */  // closed FIFOs read empty and full, and a core reset shows as its next REQUEST
  logic unused_message_flags;
  assign unused_message_flags = tb_in_r_open ^ tb_in_r_far_reset ^ tb_out_w_open ^ tb_out_w_far_reset;
  /* verilator lint_on UNUSEDSIGNAL */

  // INPUT LOSS AND STALE FRAME

  logic input_lost, stale;

  vpu_sync #(.WIDTH(1), .STAGES(2)) lost_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (input_lost_async),
    .q     (input_lost)
  );

  vpu_sync #(.WIDTH(1), .STAGES(2)) stale_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stale_async),
    .q     (stale)
  );

  // TRIPLE-BUFFER OWNER

  logic       frame_start /*verilator public_flat_rd*/;
  logic       shown_valid /*verilator public_flat_rd*/;
  logic [1:0] shown_index /*verilator public_flat_rd*/;
  logic       took_newest;
  logic       dropped;

  output_buffer_owner owner (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .msg_in_pop   (tb_in_rd_en),
    .msg_in_data  (tb_in_rd_data),
    .msg_in_empty (tb_in_rd_empty),
    .msg_out_push (tb_out_wr_en),
    .msg_out_data (tb_out_wr_data),
    .msg_out_full (tb_out_wr_full),
    .shown_valid  (shown_valid),
    .shown_index  (shown_index),
    .took_newest  (took_newest),
    .ev_dropped   (dropped)
  );

  // FRAME DECISION

  // Taken one clock after the frame start, once the owner has rotated.
  // CONTROL and MATTE are sampled here and held for the whole frame.
  logic        frame_decide;
  logic        frame_matte /*verilator public_flat_rd*/;
  logic [23:0] matte_color;
  logic        matte_next;

  assign matte_next = !shown_valid || (input_lost && cfg_loss_matte) || stale;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_decide <= 1'b0;
      frame_matte  <= 1'b1;
      matte_color  <= 24'h108080;
    end else begin
      frame_decide <= frame_start;
      if (frame_decide) begin
        frame_matte <= matte_next;
        matte_color <= cfg_matte;
      end
    end

  // FRAME READER

  logic                           port_lost;
  logic                           word_taken;
  logic [$clog2(FIFO_WORDS+1)-1:0] outstanding;
  logic                           frame_live;
  logic                           flush;
  logic                           restart /*verilator public_flat_rd*/;
  logic [10:0]                    restart_line /*verilator public_flat_rd*/;

  assign port_lost  = fr_far_reset || !fr_port_open;
  assign word_taken = fr_rd_valid && fr_rd_ready;

  output_frame_reader #(
    .H_ACTIVE   (H_ACTIVE),
    .V_ACTIVE   (V_ACTIVE),
    .V_START    (V_START),
    .FIFO_WORDS (FIFO_WORDS)
  ) reader (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .frame_begin (frame_decide && !matte_next),
    .frame_index (shown_index),
    .port_lost   (port_lost),
    .word_taken  (word_taken),
    .flush       (flush),
    .restart     (restart),
    .restart_line(restart_line),
    .cmd_valid   (fr_cmd_valid),
    .cmd_ready   (fr_cmd_ready),
    .cmd_write   (fr_cmd_write),
    .cmd_addr    (fr_cmd_addr),
    .cmd_len     (fr_cmd_len),
    .outstanding (outstanding),
    .frame_live  (frame_live)
  );

  // FORMATTER

  output_formatter #(
    .H_ACTIVE   (H_ACTIVE),
    .V_ACTIVE   (V_ACTIVE),
    .H_TOTAL    (H_TOTAL),
    .H_TOTAL_50 (H_TOTAL_50),
    .V_TOTAL    (V_TOTAL),
    .V_START    (V_START),
    .FIFO_WORDS (FIFO_WORDS)
  ) formatter (
    .clk          (clk),
    .rst_n        (rst_n),
    .por_n        (por_n),
    .standard_select (cfg_standard),
    .standard     (status_standard),
    .frame_start  (frame_start),
    .frame_matte  (frame_matte),
    .matte_color  (matte_color),
    .frame_live   (frame_live),
    .rd_valid     (fr_rd_valid),
    .rd_data      (fr_rd_data),
    .rd_ready     (fr_rd_ready),
    .outstanding  (outstanding),
    .port_lost    (port_lost),
    .flush        (flush),
    .restart      (restart),
    .restart_line (restart_line),
    .vout_pix0    (vout_pix0),
    .vout_pix1    (vout_pix1),
    .ev_underflow (ev_underflows),
    .raster_line  (probe_line),
    .raster_clock (probe_clock)
  );

  assign probe_frame_start = frame_start;
  assign probe_frame_live  = frame_live;
  assign probe_frame_matte = frame_matte;

  // EVENTS AND STATUS

  // Every frame start counts exactly one of shown, repeated and matte.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ev_frames_shown    <= 1'b0;
      ev_frames_repeated <= 1'b0;
      ev_matte_frames    <= 1'b0;
      ev_frames_dropped  <= 1'b0;
      status_shown_valid <= 1'b0;
      status_shown_index <= 2'd0;
      status_input_lost  <= 1'b0;
      status_stale       <= 1'b0;
    end else begin
      ev_frames_shown    <= frame_decide && !matte_next && took_newest;
      ev_frames_repeated <= frame_decide && !matte_next && !took_newest;
      ev_matte_frames    <= frame_decide && matte_next;
      ev_frames_dropped  <= dropped;
      status_shown_valid <= shown_valid;
      status_shown_index <= shown_index;
      status_input_lost  <= input_lost;
      status_stale       <= stale;
    end

endmodule
