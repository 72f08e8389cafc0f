// Writes the deinterlaced frame into a triple-buffer slot on channel B.
module frame_writer #(
  parameter int H_ACTIVE = 1920,
  parameter int V_ACTIVE = 1080
) (
  input  logic        clk,
  input  logic        rst_n,

  // JOB
  input  logic        job_start,
  input  logic [23:0] job_buf_base,
  input  logic        job_abort,
  output logic        job_done,

  // FRAME ROWS
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  // CHANNEL B PORT 1
  output logic        fb_cmd_valid,
  input  logic        fb_cmd_ready,
  output logic        fb_cmd_write,
  output logic [23:0] fb_cmd_addr,
  output logic [8:0]  fb_cmd_len,
  output logic        fb_wr_valid,
  input  logic        fb_wr_ready,
  output logic [31:0] fb_wr_data,
  input  logic        fb_rd_valid,
  output logic        fb_rd_ready,
  input  logic [31:0] fb_rd_data,
  input  logic        fb_port_open,
  input  logic        fb_far_reset,
  input  logic        fb_wr_ack
);

  localparam int WORDS       = H_ACTIVE / 2;
  localparam int LINE_STRIDE = 1 << $clog2(WORDS);
  localparam int FRAME_WORDS = WORDS * V_ACTIVE;
  localparam int FW          = $clog2(FRAME_WORDS + 1);
  localparam int LW          = $clog2(V_ACTIVE + 1);
  localparam int CW          = $clog2(WORDS + 1);

  // The job sequencer raises job_abort when the port closes, and the port
  // carries writes only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_port_status;
  assign unused_port_status = ^{fb_rd_valid, fb_rd_data, fb_port_open, fb_far_reset};
  /* verilator lint_on UNUSEDSIGNAL */

  assign fb_rd_ready  = 1'b1;
  assign fb_cmd_write = 1'b1;

  // JOB
  logic active, finish;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) active <= 1'b0;
    else if (job_abort) active <= 1'b0;
    else if (job_start && !active) active <= 1'b1;
    else if (finish) active <= 1'b0;

  // WRITE DATA
  logic [FW-1:0] words_left;
  logic          take;

  assign fb_wr_valid = active && (words_left != '0) && in_valid;
  assign in_ready    = active && (words_left != '0) && fb_wr_ready;
  assign fb_wr_data  = in_data;
  assign take        = fb_wr_valid && fb_wr_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) words_left <= '0;
    else if (job_abort) words_left <= '0;
    else if (job_start && !active) words_left <= FW'(FRAME_WORDS);
    else if (take) words_left <= words_left - 1'b1;

  // BURST COMMANDS
  // A burst is commanded only once all its words are in the bridge.
  logic [9:0]    backlog;
  logic [LW-1:0] row;
  logic [23:0]   row_addr, burst_addr;
  logic [CW-1:0] row_left;
  logic [8:0]    burst_len, block_room;
  logic          accept, row_end;
  logic [7:0]    outstanding;

  assign block_room   = 9'd256 - {1'b0, burst_addr[7:0]};
  assign burst_len    = (32'(row_left) < 32'(block_room)) ? 9'(row_left) : block_room;
  assign fb_cmd_valid = active && (row != LW'(V_ACTIVE)) && (backlog >= 10'(burst_len));
  assign fb_cmd_addr  = burst_addr;
  assign fb_cmd_len   = burst_len;
  assign accept       = fb_cmd_valid && fb_cmd_ready;
  assign row_end      = (row_left == CW'(burst_len));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      backlog     <= '0;
      row         <= '0;
      row_addr    <= '0;
      burst_addr  <= '0;
      row_left    <= '0;
      outstanding <= '0;
    end else if (job_abort) begin
      backlog     <= '0;
      outstanding <= '0;
      row         <= '0;
    end else if (job_start && !active) begin
      backlog     <= '0;
      row         <= '0;
      row_addr    <= job_buf_base;
      burst_addr  <= job_buf_base;
      row_left    <= CW'(WORDS);
      outstanding <= '0;
    end else begin
      backlog     <= backlog + 10'(take) - (accept ? 10'(burst_len) : 10'd0);
      outstanding <= outstanding + 8'(accept) - 8'(active && fb_wr_ack);
      if (accept) begin
        if (row_end) begin
          row        <= row + 1'b1;
          row_addr   <= row_addr + 24'(LINE_STRIDE);
          burst_addr <= row_addr + 24'(LINE_STRIDE);
          row_left   <= CW'(WORDS);
        end else begin
          burst_addr <= burst_addr + 24'(burst_len);
          row_left   <= row_left - CW'(burst_len);
        end
      end
    end

  // COMPLETION
  assign finish = active && (row == LW'(V_ACTIVE)) && (outstanding == '0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) job_done <= 1'b0;
    else job_done <= finish && !job_abort;

endmodule
