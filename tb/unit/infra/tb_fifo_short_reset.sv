`timescale 1ns/1ps

module tb_fifo_short_reset;

  // CLOCKS AND RESETS
  logic wclk = 1'b0;
  logic rclk = 1'b0;

  always #3.705ns wclk = ~wclk;
  always #9.260ns rclk = ~rclk;

  logic por_arst_n = 1'b0;
  logic w_arst_n = 1'b0;
  logic r_arst_n = 1'b0;
  logic w_por_n, r_por_n, wrst_n, rrst_n;

  vpu_reset_sync u_wpor   (.clk(wclk), .arst_n(por_arst_n), .rst_n(w_por_n));
  vpu_reset_sync u_rpor   (.clk(rclk), .arst_n(por_arst_n), .rst_n(r_por_n));
  vpu_reset_sync u_wreset (.clk(wclk), .arst_n(w_arst_n), .rst_n(wrst_n));
  vpu_reset_sync u_rreset (.clk(rclk), .arst_n(r_arst_n), .rst_n(rrst_n));

  // DUT
  logic        w_hold = 1'b0;
  logic        r_hold = 1'b0;
  logic        wr_en = 1'b0;
  logic        rd_en = 1'b0;
  logic [31:0] wr_data = '0;
  logic [31:0] rd_data;
  logic        wr_full, rd_empty, w_open, r_open, w_far_reset, r_far_reset;
  logic [3:0]  wr_count, rd_count;

  vpu_dcfifo #(.WIDTH(32), .DEPTH(8), .USE_RAM(0)) dut (.*);

  // MONITORS
  // After a reset of one side, that side must open exactly once, and only
  // after it has cleared its pointers.
  bit watching;
  int w_opens, r_opens;
  bit w_cleared, r_cleared;
  bit w_opened_early, r_opened_early;
  bit w_open_q, r_open_q;

  always @(posedge wclk) begin
    if (watching && dut.w_clear) w_cleared = 1'b1;
    if (watching && w_open && !w_open_q) begin
      w_opens++;
      if (!w_cleared) w_opened_early = 1'b1;
    end
    w_open_q = w_open;
  end

  always @(posedge rclk) begin
    if (watching && dut.r_clear) r_cleared = 1'b1;
    if (watching && r_open && !r_open_q) begin
      r_opens++;
      if (!r_cleared) r_opened_early = 1'b1;
    end
    r_open_q = r_open;
  end

  // CASES
  localparam int OFFSETS_PS [3] = '{100, 3000, 7000};

  int passed, failed;

  // side: 0 write, 1 read. A missed sample holds the first flop of the side's
  // in_reset synchronizer at 1 across the first edge after the reset, as a
  // metastable flop may resolve.
  task automatic short_reset(input int side, input int offset_ps, input bit miss);
    string name, side_name, sample;
    int opens;
    bit early;
    side_name = side == 0 ? "write" : "read";
    sample    = miss ? "missed" : "taken";
    name = $sformatf("%s side, reset %0d ps after an edge, first sample %s", side_name, offset_ps, sample);
    wait (w_open && r_open);
    if (side == 0) @(posedge wclk);
    else           @(posedge rclk);
    #(offset_ps * 1ps);
    watching  = 1'b1;
    w_opens   = 0;
    r_opens   = 0;
    w_cleared = 1'b0;
    r_cleared = 1'b0;
    w_opened_early = 1'b0;
    r_opened_early = 1'b0;

    if (side == 0) w_arst_n = 1'b0;
    else           r_arst_n = 1'b0;
    #1ps;
    w_arst_n = 1'b1;
    r_arst_n = 1'b1;

    if (miss) begin
      if (side == 0) begin
        @(posedge wclk);
        force dut.u_wclear.u_reset_sync.stage[0] = 1'b1;
        @(negedge wclk);
        release dut.u_wclear.u_reset_sync.stage[0];
      end else begin
        @(posedge rclk);
        force dut.u_rclear.u_reset_sync.stage[0] = 1'b1;
        @(negedge rclk);
        release dut.u_rclear.u_reset_sync.stage[0];
      end
    end

    repeat (60) @(posedge rclk);
    watching = 1'b0;
    opens = side == 0 ? w_opens : r_opens;
    early = side == 0 ? w_opened_early : r_opened_early;
    if (!(w_open && r_open)) begin
      $display("FAIL %s: FIFO did not reopen", name);
      failed++;
    end else if (early || opens != 1) begin
      $display("FAIL %s: reset side opened %0d times, %s", name, opens,
               early ? "the first before its clear" : "each after its clear");
      failed++;
    end else begin
      $display("PASS %s", name);
      passed++;
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    #50ns;
    por_arst_n = 1'b1;
    w_arst_n   = 1'b1;
    r_arst_n   = 1'b1;

    for (int side = 0; side < 2; side++)
      for (int miss = 0; miss < 2; miss++)
        for (int i = 0; i < 3; i++)
          short_reset(side, OFFSETS_PS[i], miss[0]);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL watchdog timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
