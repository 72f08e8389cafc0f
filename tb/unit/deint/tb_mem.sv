// Behavioural memory channel seen through the client side of its port bridges.
module tb_mem #(
  parameter int NPORTS = 3,
  parameter int AW     = 16
) (
  input  logic                 clk,
  input  logic                 flush,        // bridge cleared by a reset
  input  int                   stall_pct,    // chance of a refused handshake
  input  int                   max_gap,      // clocks between bursts of a port
  input  int                   max_ack,      // clocks from last write word to wr_ack

  input  logic [NPORTS-1:0]    cmd_valid,
  output logic [NPORTS-1:0]    cmd_ready,
  input  logic [NPORTS-1:0]    cmd_write,
  input  logic [NPORTS*24-1:0] cmd_addr,
  input  logic [NPORTS*9-1:0]  cmd_len,
  input  logic [NPORTS-1:0]    wr_valid,
  output logic [NPORTS-1:0]    wr_ready,
  input  logic [NPORTS*32-1:0] wr_data,
  output logic [NPORTS-1:0]    rd_valid,
  input  logic [NPORTS-1:0]    rd_ready,
  output logic [NPORTS*32-1:0] rd_data,
  output logic [NPORTS-1:0]    wr_ack,

  // allowed windows, [low, high) in words
  input  int                   read_low  [NPORTS],
  input  int                   read_high [NPORTS],
  input  int                   write_low [NPORTS],
  input  int                   write_high[NPORTS],
  output int                   errors
);

  localparam int CMD_DEPTH  = 16;
  localparam int DATA_DEPTH = 512;

  logic [31:0] mem [1 << AW];

  // Every queue is a ring of 1024 entries with free-running head and tail counts.
  localparam int RING = 1024;

  logic        command_write [NPORTS][RING];
  int          command_addr  [NPORTS][RING];
  int          command_len   [NPORTS][RING];
  logic [31:0] write_fifo    [NPORTS][RING];
  logic [31:0] read_fifo     [NPORTS][RING];
  longint      ack_due       [NPORTS][RING];
  int          command_head [NPORTS], command_tail [NPORTS];
  int          write_head [NPORTS], write_tail [NPORTS];
  int          read_head [NPORTS], read_tail [NPORTS];
  int          ack_head [NPORTS], ack_tail [NPORTS];
  int          gap [NPORTS];
  int          burst_left [NPORTS];
  int          burst_addr [NPORTS];
  logic        burst_write [NPORTS];
  longint      now;

  initial begin
    errors = 0;
    now = 0;
    cmd_ready = '0;
    wr_ready = '0;
    rd_valid = '0;
    rd_data = '0;
    wr_ack = '0;
    for (int p = 0; p < NPORTS; p++) begin
      gap[p] = 0;
      burst_left[p] = 0;
      command_head[p] = 0;
      command_tail[p] = 0;
      write_head[p] = 0;
      write_tail[p] = 0;
      read_head[p] = 0;
      read_tail[p] = 0;
      ack_head[p] = 0;
      ack_tail[p] = 0;
    end
  end

  function automatic logic refuse();
    return ($urandom_range(99) < stall_pct);
  endfunction

  always @(posedge clk) begin
    now++;
    for (int p = 0; p < NPORTS; p++) begin
      // HANDSHAKES
      if (cmd_valid[p] && cmd_ready[p]) begin
        logic write;
        int   addr, len;
        write = cmd_write[p];
        addr  = int'(cmd_addr[p*24 +: 24]);
        len   = int'(cmd_len[p*9 +: 9]);
        if (len < 1 || len > 256 || (addr / 256) != ((addr + len - 1) / 256)) begin
          $display("ERROR port %0d: burst of %0d words at %0h leaves its 256-word block", p, len, addr);
          errors++;
        end
        if (write && (addr < write_low[p] || addr + len > write_high[p])) begin
          $display("ERROR port %0d: write %0h+%0d outside [%0h, %0h)", p, addr, len, write_low[p], write_high[p]);
          errors++;
        end
        if (!write && (addr < read_low[p] || addr + len > read_high[p])) begin
          $display("ERROR port %0d: read %0h+%0d outside [%0h, %0h)", p, addr, len, read_low[p], read_high[p]);
          errors++;
        end
        command_write[p][command_tail[p] % RING] = write;
        command_addr[p][command_tail[p] % RING]  = addr;
        command_len[p][command_tail[p] % RING]   = len;
        command_tail[p]++;
      end
      if (wr_valid[p] && wr_ready[p]) begin
        write_fifo[p][write_tail[p] % RING] = wr_data[p*32 +: 32];
        write_tail[p]++;
      end
      if (rd_valid[p] && rd_ready[p]) read_head[p]++;

      // ARBITER AND BUS
      // Bursts are granted whole, as the real arbiter does: writes once all
      // their data is held, reads once the read FIFO has room.
      if (burst_left[p] > 0) begin
        if (burst_write[p]) begin
          mem[burst_addr[p][AW-1:0]] = write_fifo[p][write_head[p] % RING];
          write_head[p]++;
        end else begin
          read_fifo[p][read_tail[p] % RING] = mem[burst_addr[p][AW-1:0]];
          read_tail[p]++;
        end
        burst_addr[p]++;
        burst_left[p]--;
        if (burst_left[p] == 0 && burst_write[p]) begin
          ack_due[p][ack_tail[p] % RING] = now + longint'($urandom_range(max_ack));
          ack_tail[p]++;
        end
        if (burst_left[p] == 0) gap[p] = $urandom_range(max_gap);
      end else if (gap[p] > 0) begin
        gap[p]--;
      end else if (command_tail[p] != command_head[p]) begin
        int len;
        len = command_len[p][command_head[p] % RING];
        if (command_write[p][command_head[p] % RING] ? (write_tail[p] - write_head[p] >= len)
                                                     : (read_tail[p] - read_head[p] + len <= DATA_DEPTH)) begin
          burst_left[p]  = len;
          burst_addr[p]  = command_addr[p][command_head[p] % RING];
          burst_write[p] = command_write[p][command_head[p] % RING];
          command_head[p]++;
        end
      end

      // acknowledges keep their order, so a later one waits for an earlier one
      wr_ack[p] <= (ack_tail[p] != ack_head[p]) && ack_due[p][ack_head[p] % RING] <= now;
      if ((ack_tail[p] != ack_head[p]) && ack_due[p][ack_head[p] % RING] <= now) ack_head[p]++;

      if (flush) begin
        command_head[p] = command_tail[p];
        write_head[p] = write_tail[p];
        read_head[p] = read_tail[p];
        ack_head[p] = ack_tail[p];
        burst_left[p] = 0;
      end

      // CLIENT OUTPUTS
      cmd_ready[p] <= !flush && (command_tail[p] - command_head[p] < CMD_DEPTH) && !refuse();
      wr_ready[p]  <= !flush && (write_tail[p] - write_head[p] < DATA_DEPTH) && !refuse();
      rd_valid[p]  <= !flush && (read_tail[p] != read_head[p]) && !refuse();
      rd_data[p*32 +: 32] <= read_fifo[p][read_head[p] % RING];
    end
  end

endmodule
