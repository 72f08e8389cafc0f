// Port bridge between a memory client and the channel arbiter.
module mem_port_bridge #(
  parameter int CMD_DEPTH = 16,
  parameter int WR_DEPTH  = 512,
  parameter int RD_DEPTH  = 512,
  parameter bit HAS_WR    = 1,
  parameter bit HAS_RD    = 1,
  parameter bit CLOSE_NOW = 0    // port_open falls with the FIFO that closes
) (
  // client side
  input  logic        clk,
  input  logic        por_n,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [23:0] cmd_addr,
  input  logic [8:0]  cmd_len,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [31:0] wr_data,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic        port_open,
  output logic        far_reset,
  output logic        wr_ack,

  // memory side
  input  logic        m_clk,
  input  logic        m_por_n,
  input  logic        m_rst_n,
  output logic        m_cmd_valid,
  output logic        m_cmd_write,
  output logic [23:0] m_cmd_addr,
  output logic [8:0]  m_cmd_len,
  input  logic        m_cmd_pop,
  output logic [10:0] m_wr_count,
  input  logic        m_wr_pop,
  output logic [31:0] m_wr_data,
  output logic [10:0] m_rd_space,
  input  logic        m_rd_push,
  input  logic [31:0] m_rd_data,
  output logic        m_port_open,
  input  logic        m_burst_busy,
  input  logic        m_wr_done
);

  localparam int CMD_AW = $clog2(CMD_DEPTH);
  localparam int WR_AW  = $clog2(WR_DEPTH);
  localparam int RD_AW  = $clog2(RD_DEPTH);

  if (WR_DEPTH > 1024 || RD_DEPTH > 1024) begin : g_depth_check
    $error("mem_port_bridge: the arbiter counts carry at most 1024 words");
  end

  // Opens and far resets of every FIFO, as {command, write, read, ack}
  logic [3:0] c_open, c_far, m_open;

  // COMMAND FIFO
  logic              cmd_full, cmd_empty;
  logic [33:0]       cmd_head;
  logic [CMD_AW:0]   cmd_wcount, cmd_rcount;
  logic              cmd_r_far;

  vpu_dcfifo #(.WIDTH(34), .DEPTH(CMD_DEPTH), .USE_RAM(CMD_DEPTH > 16)) cmd_fifo (
    .wclk        (clk),
    .w_por_n     (por_n),
    .wrst_n      (rst_n),
    .w_hold      (1'b0),
    .wr_en       (cmd_valid && port_open),   // the FIFO takes no push while full
    .wr_data     ({cmd_write, cmd_addr, cmd_len}),
    .wr_full     (cmd_full),
    .wr_count    (cmd_wcount),
    .w_open      (c_open[0]),
    .w_far_reset (c_far[0]),
    .rclk        (m_clk),
    .r_por_n     (m_por_n),
    .rrst_n      (m_rst_n),
    .r_hold      (m_burst_busy),
    .rd_en       (m_cmd_pop),
    .rd_data     (cmd_head),
    .rd_empty    (cmd_empty),
    .rd_count    (cmd_rcount),
    .r_open      (m_open[0]),
    .r_far_reset (cmd_r_far)
  );

  assign cmd_ready   = port_open && !cmd_full;
  assign m_cmd_valid = !cmd_empty;
  assign {m_cmd_write, m_cmd_addr, m_cmd_len} = cmd_head;

  // WRITE DATA AND ACKNOWLEDGE
  if (HAS_WR) begin : g_write
    logic             wr_full, wr_empty;
    logic [WR_AW:0]   wr_wcount, wr_rcount;
    logic             wr_r_far;
    logic             ack_full, ack_empty;
    logic             ack_word;
    logic [2:0]       ack_wcount, ack_rcount;
    logic             ack_w_far;

    // The write FIFO head reaches the arbiter's data multiplexer from a flop,
    // because the block RAM output alone takes most of a memory clock.
    vpu_dcfifo #(.WIDTH(32), .DEPTH(WR_DEPTH), .USE_RAM(1), .HEAD_REG(1)) write_fifo (
      .wclk        (clk),
      .w_por_n     (por_n),
      .wrst_n      (rst_n),
      .w_hold      (1'b0),
      .wr_en       (wr_valid && port_open),
      .wr_data     (wr_data),
      .wr_full     (wr_full),
      .wr_count    (wr_wcount),
      .w_open      (c_open[1]),
      .w_far_reset (c_far[1]),
      .rclk        (m_clk),
      .r_por_n     (m_por_n),
      .rrst_n      (m_rst_n),
      .r_hold      (m_burst_busy),
      .rd_en       (m_wr_pop),
      .rd_data     (m_wr_data),
      .rd_empty    (wr_empty),
      .rd_count    (wr_rcount),
      .r_open      (m_open[1]),
      .r_far_reset (wr_r_far)
    );

    assign wr_ready   = port_open && !wr_full;
    assign m_wr_count = 11'(wr_rcount);

    // One entry per write burst finished on the SDRAM bus. The client pops
    // every clock, so four entries cannot fill at the burst rate.
    vpu_dcfifo #(.WIDTH(1), .DEPTH(4), .USE_RAM(0)) ack_fifo (
      .wclk        (m_clk),
      .w_por_n     (m_por_n),
      .wrst_n      (m_rst_n),
      .w_hold      (m_burst_busy),
      .wr_en       (m_wr_done),
      .wr_data     (1'b1),
      .wr_full     (ack_full),
      .wr_count    (ack_wcount),
      .w_open      (m_open[3]),
      .w_far_reset (ack_w_far),
      .rclk        (clk),
      .r_por_n     (por_n),
      .rrst_n      (rst_n),
      .r_hold      (1'b0),
      .rd_en       (!ack_empty),
      .rd_data     (ack_word),
      .rd_empty    (ack_empty),
      .rd_count    (ack_rcount),
      .r_open      (c_open[3]),
      .r_far_reset (c_far[3])
    );

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) wr_ack <= 1'b0;
      else        wr_ack <= !ack_empty && ack_word;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_write;   // status the bridge does not need
    assign unused_write = ^{wr_empty, wr_wcount, wr_r_far, ack_full, ack_wcount, ack_rcount, ack_w_far};
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : g_no_write
    assign wr_ready   = 1'b0;
    assign wr_ack     = 1'b0;
    assign m_wr_count = '0;
    assign m_wr_data  = '0;
    assign c_open[1]  = 1'b1;
    assign c_open[3]  = 1'b1;
    assign c_far[1]   = 1'b0;
    assign c_far[3]   = 1'b0;
    assign m_open[1]  = 1'b1;
    assign m_open[3]  = 1'b1;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_write;   // write inputs of a read-only port
    assign unused_write = ^{wr_valid, wr_data, m_wr_pop, m_wr_done};
    /* verilator lint_on UNUSEDSIGNAL */
  end

  // READ DATA
  if (HAS_RD) begin : g_read
    logic             rd_full, rd_empty;
    logic [RD_AW:0]   rd_wcount, rd_rcount;
    logic             rd_w_far;
    logic [11:0]      pending;     // words granted but not yet pushed
    logic [11:0]      space;
    logic [8:0]       head_read_len;   // head length if it is a read, 0 if a write or no head

    // The reservation takes the head from a copy made one clock earlier,
    // which keeps the command FIFO's empty compare and read multiplexer off
    // the adder. The arbiter pops a head only after its own registered copy
    // has seen it, so the head has not changed since the previous clock, and
    // a pop of an empty FIFO reserves nothing.
    always_ff @(posedge m_clk)
      head_read_len <= cmd_empty || m_cmd_write ? 9'd0 : m_cmd_len;

`ifdef VPU_SIM
    always @(posedge m_clk)
      if (m_rst_n && m_port_open && m_cmd_pop && !cmd_empty)
        assert (head_read_len == (m_cmd_write ? 9'd0 : m_cmd_len))
          else $error("mem_port_bridge: command popped in the clock it reached the head");
`endif

    vpu_dcfifo #(.WIDTH(32), .DEPTH(RD_DEPTH), .USE_RAM(1)) read_fifo (
      .wclk        (m_clk),
      .w_por_n     (m_por_n),
      .wrst_n      (m_rst_n),
      .w_hold      (m_burst_busy),
      .wr_en       (m_rd_push),
      .wr_data     (m_rd_data),
      .wr_full     (rd_full),
      .wr_count    (rd_wcount),
      .w_open      (m_open[2]),
      .w_far_reset (rd_w_far),
      .rclk        (clk),
      .r_por_n     (por_n),
      .rrst_n      (rst_n),
      .r_hold      (1'b0),
      .rd_en       (rd_ready && rd_valid),
      .rd_data     (rd_data),
      .rd_empty    (rd_empty),
      .rd_count    (rd_rcount),
      .r_open      (c_open[2]),
      .r_far_reset (c_far[2])
    );

    assign rd_valid = port_open && !rd_empty;

    // The arbiter never pushes to a closed port, so the reservation is
    // dropped whenever the port closes.
    always_ff @(posedge m_clk or negedge m_rst_n)
      if (!m_rst_n)
        pending <= '0;
      else if (!m_port_open)
        pending <= '0;
      else
        pending <= pending + (m_cmd_pop ? 12'(head_read_len) : 12'd0)
                           - (m_rd_push ? 12'd1 : 12'd0);

    assign space      = 12'(RD_DEPTH) - 12'(rd_wcount) - pending;
    assign m_rd_space = space[10:0];

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_read;   // status the bridge does not need
    assign unused_read = ^{rd_full, rd_rcount, rd_w_far, space[11]};
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : g_no_read
    assign rd_valid   = 1'b0;
    assign rd_data    = '0;
    assign m_rd_space = '0;
    assign c_open[2]  = 1'b1;
    assign c_far[2]   = 1'b0;
    assign m_open[2]  = 1'b1;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_read;   // read inputs of a write-only port
    assign unused_read = ^{rd_ready, m_rd_push, m_rd_data};
    /* verilator lint_on UNUSEDSIGNAL */
  end

  // PORT STATE
  // The memory side open is left combinational, so the arbiter masks a
  // burst in the same clock as the first FIFO closes.
  assign m_port_open = &m_open;

  // A far reset is signalled one clock before the port opens, so a client
  // drops its old requests before any of them can be taken.
  logic opened;     // port state, a clock behind a FIFO that closes
  logic far_seen;   // a FIFO reopened after a far reset while the port was closed

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      opened    <= 1'b0;
      far_reset <= 1'b0;
      far_seen  <= 1'b0;
    end else begin
      far_reset <= 1'b0;
      if (!(&c_open)) begin
        opened <= 1'b0;
        if (|c_far)
          far_seen <= 1'b1;
      end else if (!opened) begin
        if (far_seen || |c_far) begin
          far_reset <= 1'b1;
          far_seen  <= 1'b0;
        end else begin
          opened <= 1'b1;
        end
      end
    end

  // With CLOSE_NOW the port closes on the clock that a FIFO closes. The read
  // FIFO is empty from that clock, and the frame reader would otherwise count
  // the missing word as late. The other clients keep the registered state,
  // because the extra level sits on the field writer's memory clock paths.
  assign port_open = opened && (!CLOSE_NOW || &c_open);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_command;   // status the bridge does not need
  assign unused_command = ^{cmd_wcount, cmd_rcount, cmd_r_far};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
