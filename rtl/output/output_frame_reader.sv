// Frame reader: fetches the shown buffer row by row into the port's read FIFO.
module output_frame_reader #(
  parameter int H_ACTIVE   = 1920,
  parameter int V_ACTIVE   = 1080,
  parameter int V_START    = 42,
  parameter int FIFO_WORDS = 1024
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,   // stops the fetch of the previous frame
  input  logic        frame_begin,   // fetch buffer frame_index from row 0
  input  logic [1:0]  frame_index,
  input  logic        port_lost,     // far reset or port closed
  input  logic        word_taken,
  input  logic        flush,         // hold requests until restart
  input  logic        restart,
  input  logic [10:0] restart_line,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [23:0] cmd_addr,
  output logic [8:0]  cmd_len,

  output logic [$clog2(FIFO_WORDS+1)-1:0] outstanding,  // requested and not yet taken
  output logic        frame_live
);

  localparam int WORDS       = H_ACTIVE / 2;
  localparam int LINE_STRIDE = 1 << $clog2(WORDS);
  localparam int SLOT_WORDS  = V_ACTIVE * LINE_STRIDE;
  localparam int BLOCK       = 256;
  localparam int FIRST_LEN   = WORDS < BLOCK ? WORDS : BLOCK;
  localparam int COUNT_BITS  = $clog2(FIFO_WORDS + 1);
  localparam int COL_BITS    = $clog2(LINE_STRIDE + BLOCK + 1);
  localparam int ROW_BITS    = $clog2(V_ACTIVE + 1);

  logic                  fetch_active;
  logic                  cmd_pending;
  logic [23:0]           frame_base;
  logic [23:0]           row_base;
  logic [COL_BITS-1:0]   column;
  logic [ROW_BITS-1:0]   row;
  logic [8:0]            burst_len;

  // COMMAND PORT

  // A command is withheld on a frame start and while the port is lost, so
  // outstanding is stable on the clocks where the formatter copies or clears
  // its count of stale words.
  assign cmd_valid = cmd_pending && !frame_start && !port_lost && !flush;
  assign cmd_write = 1'b0;
  assign cmd_addr  = row_base | 24'(column);
  assign cmd_len   = burst_len;

  logic issue;
  assign issue = cmd_valid && cmd_ready;

  // BURST SEQUENCE

  logic [COL_BITS-1:0] next_column;
  logic                row_done;
  logic [31:0]         remaining;
  logic [8:0]          next_len;
  logic                room;

  assign next_column = column + COL_BITS'(BLOCK);
  assign row_done    = next_column >= COL_BITS'(WORDS);
  assign remaining   = 32'(WORDS) - 32'(next_column);
  assign next_len    = row_done ? 9'(FIRST_LEN) : remaining < BLOCK ? remaining[8:0] : 9'(BLOCK);
  assign room        = 32'(outstanding) + 32'(burst_len) <= FIFO_WORDS;

  // RESTART

  logic [11:0]         restart_row;
  logic                restart_in_frame;

  assign restart_row      = 12'(restart_line) - 12'(V_START);
  assign restart_in_frame = restart_line >= 11'(V_START) && restart_row < 12'(V_ACTIVE);

  function automatic logic [23:0] buffer_base(input logic [1:0] index);
    case (index)
      2'd1:    return 24'(SLOT_WORDS);
      2'd2:    return 24'(2 * SLOT_WORDS);
      default: return 24'd0;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_active <= 1'b0;
      cmd_pending  <= 1'b0;
      frame_live   <= 1'b0;
      frame_base   <= 24'd0;
      row_base     <= 24'd0;
      column       <= '0;
      row          <= '0;
      burst_len    <= 9'(FIRST_LEN);
    end else if (port_lost || frame_start) begin
      fetch_active <= 1'b0;
      cmd_pending  <= 1'b0;
      frame_live   <= 1'b0;
    end else if (frame_begin) begin
      fetch_active <= 1'b1;
      cmd_pending  <= 1'b0;
      frame_live   <= 1'b1;
      frame_base   <= buffer_base(frame_index);
      row_base     <= buffer_base(frame_index);
      column       <= '0;
      row          <= '0;
      burst_len    <= 9'(FIRST_LEN);
    end else if (restart) begin
      fetch_active <= frame_live && restart_in_frame;
      cmd_pending  <= 1'b0;
      row_base     <= frame_base + (24'(restart_row[ROW_BITS-1:0]) << $clog2(LINE_STRIDE));
      column       <= '0;
      row          <= restart_row[ROW_BITS-1:0];
      burst_len    <= 9'(FIRST_LEN);
    end else if (issue) begin
      cmd_pending <= 1'b0;
      burst_len   <= next_len;
      if (row_done) begin
        column   <= '0;
        row      <= row + 1'b1;
        row_base <= row_base + 24'(LINE_STRIDE);
        if (row == ROW_BITS'(V_ACTIVE - 1))
          fetch_active <= 1'b0;
      end else begin
        column <= next_column;
      end
    end else if (fetch_active && !cmd_pending && room && !flush) begin
      cmd_pending <= 1'b1;
    end

  // CREDIT

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      outstanding <= '0;
    else if (port_lost)
      outstanding <= '0;
    else
      outstanding <= outstanding + (issue ? COUNT_BITS'(burst_len) : '0) - COUNT_BITS'(word_taken);

endmodule
