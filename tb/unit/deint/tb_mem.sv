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

  typedef struct {
    logic        write;
    int          addr;
    int          len;
  } command_t;

  command_t    commands [NPORTS][$];
  logic [31:0] write_fifo [NPORTS][$];
  logic [31:0] read_fifo [NPORTS][$];
  longint      ack_due [NPORTS][$];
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
        command_t c;
        c.write = cmd_write[p];
        c.addr  = int'(cmd_addr[p*24 +: 24]);
        c.len   = int'(cmd_len[p*9 +: 9]);
        if (c.len < 1 || c.len > 256 || (c.addr / 256) != ((c.addr + c.len - 1) / 256)) begin
          $display("ERROR port %0d: burst of %0d words at %0h leaves its 256-word block", p, c.len, c.addr);
          errors++;
        end
        if (c.write && (c.addr < write_low[p] || c.addr + c.len > write_high[p])) begin
          $display("ERROR port %0d: write %0h+%0d outside [%0h, %0h)", p, c.addr, c.len, write_low[p], write_high[p]);
          errors++;
        end
        if (!c.write && (c.addr < read_low[p] || c.addr + c.len > read_high[p])) begin
          $display("ERROR port %0d: read %0h+%0d outside [%0h, %0h)", p, c.addr, c.len, read_low[p], read_high[p]);
          errors++;
        end
        commands[p].push_back(c);
      end
      if (wr_valid[p] && wr_ready[p]) write_fifo[p].push_back(wr_data[p*32 +: 32]);
      if (rd_valid[p] && rd_ready[p]) read_fifo[p].delete(0);

      // ARBITER AND BUS
      // Bursts are granted whole, as the real arbiter does: writes once all
      // their data is held, reads once the read FIFO has room.
      if (burst_left[p] > 0) begin
        if (burst_write[p]) mem[burst_addr[p][AW-1:0]] = write_fifo[p].pop_front();
        else read_fifo[p].push_back(mem[burst_addr[p][AW-1:0]]);
        burst_addr[p]++;
        burst_left[p]--;
        if (burst_left[p] == 0 && burst_write[p])
          ack_due[p].push_back(now + longint'($urandom_range(max_ack)));
        if (burst_left[p] == 0) gap[p] = $urandom_range(max_gap);
      end else if (gap[p] > 0) begin
        gap[p]--;
      end else if (commands[p].size() > 0) begin
        command_t c;
        c = commands[p][0];
        if (c.write ? (write_fifo[p].size() >= c.len) : (read_fifo[p].size() + c.len <= DATA_DEPTH)) begin
          commands[p].delete(0);
          burst_left[p] = c.len;
          burst_addr[p] = c.addr;
          burst_write[p] = c.write;
        end
      end

      wr_ack[p] <= ack_due[p].size() > 0 && ack_due[p][0] <= now;
      if (ack_due[p].size() > 0 && ack_due[p][0] <= now) ack_due[p].delete(0);

      if (flush) begin
        commands[p].delete();
        write_fifo[p].delete();
        read_fifo[p].delete();
        ack_due[p].delete();
        burst_left[p] = 0;
      end

      // CLIENT OUTPUTS
      cmd_ready[p] <= !flush && commands[p].size() < CMD_DEPTH && !refuse();
      wr_ready[p]  <= !flush && write_fifo[p].size() < DATA_DEPTH && !refuse();
      rd_valid[p]  <= !flush && read_fifo[p].size() > 0 && !refuse();
      rd_data[p*32 +: 32] <= (read_fifo[p].size() > 0) ? read_fifo[p][0] : 32'hx;
    end
  end

endmodule
