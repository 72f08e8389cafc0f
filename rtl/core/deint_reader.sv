// Line prefetch for one read port, filling up to two rings of line buffers.
module deint_reader #(
  parameter int WORDS0  = 960,
  parameter int STRIDE0 = 1024,
  parameter int NBUF0   = 3,
  parameter int WORDS1  = 960,
  parameter int STRIDE1 = 1024,
  parameter int NBUF1   = 0,     // 0 leaves out the second ring
  parameter int LINES   = 1080,
  localparam int LW  = $clog2(LINES + 1),
  localparam int AW0 = $clog2(WORDS0),
  localparam int AW1 = $clog2(WORDS1),
  localparam int RW1 = (NBUF1 > 0) ? NBUF1 : 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                gclk0,        // gate of ring 0
  input  logic                gen0,
  input  logic                gclk1,        // gate of ring 1
  input  logic                gen1,

  input  logic                start,
  input  logic                abort,
  input  logic [23:0]         base0,
  input  logic [23:0]         base1,
  input  logic [LW-1:0]       count0,
  input  logic [LW-1:0]       count1,
  input  logic                lead,         // ring 0 may run one line ahead of ring 1
  input  logic [LW-1:0]       release0,     // lines below these are no longer read
  input  logic [LW-1:0]       release1,
  output logic [LW-1:0]       loaded0,      // lines complete in the buffers
  output logic [LW-1:0]       loaded1,

  input  logic                re,
  input  logic [AW0-1:0]      raddr0,
  input  logic [AW1-1:0]      raddr1,
  output logic [NBUF0*32-1:0] rdata0,
  output logic [RW1*32-1:0]   rdata1,

  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic [23:0]         cmd_addr,
  output logic [8:0]          cmd_len,
  input  logic                rd_valid,
  output logic                rd_ready,
  input  logic [31:0]         rd_data
);

  localparam int CW = $clog2(((WORDS0 > WORDS1) ? WORDS0 : WORDS1) + 1);
  localparam int SW = (AW0 > AW1) ? AW0 : AW1;
  localparam int BW0 = (NBUF0 > 1) ? $clog2(NBUF0) : 1;
  localparam int BW1 = (NBUF1 > 1) ? $clog2(NBUF1) : 1;

  // JOB
  logic [LW-1:0] count0_q, count1_q;
  logic          lead_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count0_q <= '0;
      count1_q <= '0;
      lead_q   <= 1'b0;
    end else if (abort) begin
      count0_q <= '0;
      count1_q <= '0;
    end else if (start) begin
      count0_q <= count0;
      count1_q <= (NBUF1 > 0) ? count1 : '0;
      lead_q   <= lead;
    end

  // Both the command side and the data side walk the same sequence of lines,
  // so read data is placed without a tag queue. The job counts are arguments
  // because Icarus does not re-evaluate a continuous assignment when a
  // variable read inside its function changes.
  function automatic logic pick_ring0(input logic [LW-1:0] n0, input logic [LW-1:0] n1,
                                      input logic [LW-1:0] c0, input logic [LW-1:0] c1, input logic ahead);
    return (n0 < c0) && ((n1 >= c1) || ({1'b0, n0} <= {1'b0, n1} + (LW+1)'(ahead)));
  endfunction

  // COMMANDS
  logic [LW-1:0]  cmd_line0, cmd_line1;
  logic [23:0]    line_addr0, line_addr1;
  logic           busy;
  logic [23:0]    burst_addr;
  logic [CW-1:0]  words_left;
  logic           want0, want1, room0, room1, take;
  logic [8:0]     block_room;

  assign want0 = pick_ring0(cmd_line0, cmd_line1, count0_q, count1_q, lead_q);
  assign want1 = !want0 && (cmd_line1 < count1_q);
  assign room0 = {1'b0, cmd_line0} < {1'b0, release0} + (LW+1)'(NBUF0);
  assign room1 = {1'b0, cmd_line1} < {1'b0, release1} + (LW+1)'(NBUF1);
  assign take  = !busy && ((want0 && room0) || (want1 && room1));

  assign block_room = 9'd256 - {1'b0, burst_addr[7:0]};
  assign cmd_valid  = busy;
  assign cmd_addr   = burst_addr;
  assign cmd_len    = (32'(words_left) < 32'(block_room)) ? 9'(words_left) : block_room;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cmd_line0  <= '0;
      cmd_line1  <= '0;
      line_addr0 <= '0;
      line_addr1 <= '0;
      busy       <= 1'b0;
      burst_addr <= '0;
      words_left <= '0;
    end else if (abort) begin
      busy <= 1'b0;
    end else if (start) begin
      cmd_line0  <= '0;
      cmd_line1  <= '0;
      line_addr0 <= base0;
      line_addr1 <= base1;
      busy       <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
      if (want0) begin
        burst_addr <= line_addr0;
        words_left <= CW'(WORDS0);
        cmd_line0  <= cmd_line0 + 1'b1;
        line_addr0 <= line_addr0 + 24'(STRIDE0);
      end else begin
        burst_addr <= line_addr1;
        words_left <= CW'(WORDS1);
        cmd_line1  <= cmd_line1 + 1'b1;
        line_addr1 <= line_addr1 + 24'(STRIDE1);
      end
    end else if (busy && cmd_ready) begin
      burst_addr <= burst_addr + 24'(cmd_len);
      words_left <= words_left - CW'(cmd_len);
      if (words_left == CW'(cmd_len)) busy <= 1'b0;
    end

  // READ DATA
  logic [LW-1:0]  sink_line0, sink_line1;
  logic [BW0-1:0] sink_buf0;
  logic [BW1-1:0] sink_buf1;
  logic [SW-1:0]  sink_word;
  logic           sink_ring0, sink_ring1, sink_take, sink_last;

  assign sink_ring0 = pick_ring0(sink_line0, sink_line1, count0_q, count1_q, lead_q);
  assign sink_ring1 = !sink_ring0 && (sink_line1 < count1_q);
  assign sink_take  = rd_valid && (sink_ring0 || sink_ring1);
  assign sink_last  = sink_ring0 ? (sink_word == SW'(WORDS0 - 1)) : (sink_word == SW'(WORDS1 - 1));

  // Words with no line waiting for them are stale reads of an aborted job.
  assign rd_ready = 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sink_line0 <= '0;
      sink_line1 <= '0;
      sink_buf0  <= '0;
      sink_buf1  <= '0;
      sink_word  <= '0;
      loaded0    <= '0;
      loaded1    <= '0;
    end else if (start || abort) begin
      sink_line0 <= '0;
      sink_line1 <= '0;
      sink_buf0  <= '0;
      sink_buf1  <= '0;
      sink_word  <= '0;
      loaded0    <= '0;
      loaded1    <= '0;
    end else begin
      // one clock behind the count so the last word is already in the RAM
      loaded0 <= sink_line0;
      loaded1 <= sink_line1;
      if (sink_take) begin
        sink_word <= sink_last ? '0 : sink_word + 1'b1;
        if (sink_last && sink_ring0) begin
          sink_line0 <= sink_line0 + 1'b1;
          sink_buf0  <= (sink_buf0 == BW0'(NBUF0 - 1)) ? '0 : sink_buf0 + 1'b1;
        end
        if (sink_last && sink_ring1) begin
          sink_line1 <= sink_line1 + 1'b1;
          sink_buf1  <= (sink_buf1 == BW1'(NBUF1 - 1)) ? '0 : sink_buf1 + 1'b1;
        end
      end
    end

  // BUFFER WRITE REGISTERS
  // The write flags clear on abort so that none is left set behind a closed gate.
  logic [NBUF0-1:0] write0;
  logic [AW0-1:0]   write_addr0;
  logic [31:0]      write_data0;

  always_ff @(posedge gclk0 or negedge rst_n)
    if (!rst_n) write0 <= '0;
    else if (gen0)
      for (int b = 0; b < NBUF0; b++)
        write0[b] <= !abort && sink_take && sink_ring0 && (sink_buf0 == BW0'(b));

  always_ff @(posedge gclk0)
    if (gen0) begin
      write_addr0 <= AW0'(sink_word);
      write_data0 <= rd_data;
    end

  // LINE BUFFERS
  for (genvar b = 0; b < NBUF0; b++) begin : ring0
    vpu_ram_dp #(.WIDTH(32), .DEPTH(WORDS0)) line (
      .wclk (gclk0),
      .we   (gen0 && write0[b]),
      .waddr(write_addr0),
      .wdata(write_data0),
      .rclk (gclk0),
      .re   (gen0 && re),
      .raddr(raddr0),
      .rdata(rdata0[b*32 +: 32]));
  end

  if (NBUF1 > 0) begin : ring1_present
    logic [NBUF1-1:0] write1;
    logic [AW1-1:0]   write_addr1;
    logic [31:0]      write_data1;

    always_ff @(posedge gclk1 or negedge rst_n)
      if (!rst_n) write1 <= '0;
      else if (gen1)
        for (int b = 0; b < NBUF1; b++)
          write1[b] <= !abort && sink_take && sink_ring1 && (sink_buf1 == BW1'(b));

    always_ff @(posedge gclk1)
      if (gen1) begin
        write_addr1 <= AW1'(sink_word);
        write_data1 <= rd_data;
      end

    for (genvar b = 0; b < NBUF1; b++) begin : ring1
      vpu_ram_dp #(.WIDTH(32), .DEPTH(WORDS1)) line (
        .wclk (gclk1),
        .we   (gen1 && write1[b]),
        .waddr(write_addr1),
        .wdata(write_data1),
        .rclk (gclk1),
        .re   (gen1 && re),
        .raddr(raddr1),
        .rdata(rdata1[b*32 +: 32]));
    end
  end else begin : ring1_absent
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_ring1;   // single-ring port
    assign unused_ring1 = ^{raddr1, gclk1, gen1};
    /* verilator lint_on UNUSEDSIGNAL */
    assign rdata1 = '0;
  end

endmodule
