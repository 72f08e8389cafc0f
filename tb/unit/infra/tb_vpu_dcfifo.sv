`timescale 1ns/1ps

module tb_vpu_dcfifo;

  parameter int  DEPTH   = 8;
  parameter bit  USE_RAM = 1;
  parameter bit  HEAD_REG = 0;
  parameter int  WHALF_PS = 3705;   // half periods in ps
  parameter int  RHALF_PS = 9260;
  parameter int  WORDS   = 4000;

  localparam int CW = $clog2(DEPTH) + 1;

  // Clock edges from a push or pop to the far side's count, after the edge
  // that moves the Gray pointer. Pointers of six bits or more take one more.
  localparam bit WIDE = CW >= 6;
  localparam int WRITE_COUNT_EDGES = WIDE ? 5 : 4;
  localparam int READ_COUNT_EDGES  = !USE_RAM ? 2 : (WIDE && HEAD_REG) ? 4 : 3;
  localparam int PROBES = DEPTH > 4 ? 3 : DEPTH - 1;

  // CLOCKS AND RESETS
  logic wclk;
  logic rclk;
  logic rclk_run;
  logic w_arst_n;
  logic r_arst_n;
  logic por_arst_n;
  logic wrst_n, rrst_n;
  logic w_por_n, r_por_n;

  initial begin
    wclk = 1'b0;
    forever #(WHALF_PS * 1ps) wclk = ~wclk;
  end

  initial begin
    rclk = 1'b0;
    forever #(RHALF_PS * 1ps) if (rclk_run) rclk = ~rclk;
  end

  vpu_reset_sync u_wreset (.clk(wclk), .arst_n(w_arst_n), .rst_n(wrst_n));
  vpu_reset_sync u_rreset (.clk(rclk), .arst_n(r_arst_n), .rst_n(rrst_n));
  vpu_reset_sync u_wpor   (.clk(wclk), .arst_n(por_arst_n), .rst_n(w_por_n));
  vpu_reset_sync u_rpor   (.clk(rclk), .arst_n(por_arst_n), .rst_n(r_por_n));

  // DUT
  logic          w_hold, r_hold;
  logic          wr_en, rd_en;
  logic [31:0]   wr_data, rd_data;
  logic          wr_full, rd_empty, w_open, r_open, w_far_reset, r_far_reset;
  logic [CW-1:0] wr_count, rd_count;

  vpu_dcfifo #(.WIDTH(32), .DEPTH(DEPTH), .USE_RAM(USE_RAM), .HEAD_REG(HEAD_REG)) dut (.*);

  // BOOKKEEPING
  int errors;
  int test_errors;
  int passed, failed;

  task automatic fail(input string msg);
    $display("%t ERROR %s", $realtime, msg);
    errors++;
    test_errors++;
  endtask

  // Two-state power-up values can hide the first reset edge, so the
  // monitors start only once the power-up reset has reached every flop.
  bit checking;
  int full_seen;
  int empty_seen;

  // WRITER
  // Every reopen starts a new epoch at sequence 0, and the first open cycle
  // always pushes, to check that such a push arrives.
  int  w_rate;
  bit  writer_on;
  int  w_epoch;
  int  w_seq;
  int  w_closed_epoch;
  bit  w_was_open;
  bit  w_first;
  bit  push_once;   // one push on the next write edge, set between edges

  always @(negedge wclk) begin
    if (w_open && !w_was_open) begin
      w_epoch++;
      w_seq   = 0;
      w_first = 1'b1;
    end
    if (!w_open && w_was_open)
      w_closed_epoch = w_epoch;
    w_was_open = w_open;
    wr_en   <= w_open && (w_first || push_once || (writer_on && $urandom_range(99) < w_rate));
    wr_data <= {w_epoch[15:0], w_seq[15:0]};
    push_once = 1'b0;
  end

  bit w_open_q;
  bit w_open_qq;
  always @(posedge wclk) begin
    if (w_open && wr_full && wr_count == CW'(DEPTH)) full_seen++;
    if (checking && !w_open && (!wr_full || wr_count != '0))
      fail("write side closed but not full or count not 0");
    if (checking && w_open && !w_open_q && (wr_full || !wr_en))
      fail("no push in the first open write cycle");
    if (checking && w_open && !w_open_q && wr_count != '0)
      fail($sformatf("write count %0d in the first open write cycle", wr_count));
    if (checking && w_open && w_open_q && !w_open_qq && wr_count != CW'(1))
      fail($sformatf("write count %0d after one push since reopen", wr_count));
    if (checking && w_open && wr_full != (wr_count == CW'(DEPTH)))
      fail("write full disagrees with the count");
    w_open_qq <= w_open_q;
    if (wr_en && !wr_full) begin
      w_seq++;
      w_first = 1'b0;
    end
    w_open_q <= w_open;
  end

  // READER
  int r_rate;
  int r_epoch;
  int r_seq;
  int r_min_epoch;
  int popped;
  bit r_was_open;
  bit pop_once;     // one pop on the next read edge, set between edges

  always @(negedge rclk) begin
    if (r_open && !r_was_open)
      r_min_epoch = w_closed_epoch + 1;
    r_was_open = r_open;
    rd_en <= r_open && (!r_was_open || pop_once || $urandom_range(99) < r_rate);
    pop_once = 1'b0;
  end

  int e, s;

  always @(posedge rclk) begin
    if (checking && !r_open && (!rd_empty || rd_count != '0))
      fail("read side closed but not empty or count not 0");
    if (r_open && rd_empty) empty_seen++;
    if (!rd_empty && rd_count == '0)
      fail("rd_count 0 with data available");
    if (rd_en && !rd_empty && $isunknown(rd_data))
      fail("unknown read data");
    else if (rd_en && !rd_empty) begin
      e = int'(rd_data[31:16]);
      s = int'(rd_data[15:0]);
      if (e < r_min_epoch)
        fail($sformatf("stale word epoch %0d seq %0d after reopen (minimum epoch %0d)", e, s, r_min_epoch));
      else if (e == r_epoch && s != r_seq)
        fail($sformatf("order: got epoch %0d seq %0d, expected seq %0d", e, s, r_seq));
      else if (e != r_epoch && (e < r_epoch || s != 0))
        fail($sformatf("new epoch %0d starts at seq %0d", e, s));
      r_epoch = e;
      r_seq   = s + 1;
      popped++;
    end
  end

  // WRITE COUNT
  // The writer's count may lag pops but never pushes. It is checked on the
  // falling write edge, after the writer's own updates, and one word of
  // slack covers a pop on a read edge at the same instant.
  int held;

  always @(negedge wclk) begin
    held = w_seq - (r_epoch == w_epoch ? r_seq : 0);
    if (checking && w_open && w_open_q && (int'(wr_count) + 1 < held || int'(wr_count) > DEPTH))
      fail($sformatf("write count %0d with %0d words held", wr_count, held));
  end

  // EVENT MONITORS
  int  w_far_count, r_far_count;
  int  w_closed_seen, r_closed_seen;

  always @(posedge wclk) begin
    if (w_far_reset) w_far_count++;
    if (!w_open) w_closed_seen++;
  end

  always @(posedge rclk) begin
    if (r_far_reset) r_far_count++;
    if (!r_open) r_closed_seen++;
  end

  task automatic clear_monitors();
    w_far_count   = 0;
    r_far_count   = 0;
    w_closed_seen = 0;
    r_closed_seen = 0;
  endtask

  // HELPERS
  task automatic wait_open(input int limit_ns);
    int waited = 0;
    while (!(w_open && r_open)) begin
      #1ns;
      waited++;
      if (waited > limit_ns) begin
        fail("FIFO did not reopen");
        return;
      end
    end
  endtask

  task automatic drain();
    int waited = 0;
    writer_on = 1'b0;
    repeat (4) @(posedge wclk);
    while (!(r_epoch == w_epoch && r_seq == w_seq)) begin
      @(posedge rclk);
      waited++;
      if (waited > 20 * DEPTH + 200) begin
        fail($sformatf("lost words: reader at epoch %0d seq %0d, writer at epoch %0d seq %0d",
                       r_epoch, r_seq, w_epoch, w_seq));
        break;
      end
    end
    writer_on = 1'b1;
  endtask

  task automatic traffic(input int words);
    int start = popped;
    int waited = 0;
    while (popped - start < words) begin
      @(posedge rclk);
      waited++;
      if (waited > words * 20) begin
        fail("traffic stalled");
        return;
      end
    end
  endtask

  task automatic begin_test();
    test_errors = 0;
    clear_monitors();
  endtask

  task automatic end_test(input string name);
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, test_errors);
    end
  endtask

  // POINTER LATENCY
  // Edges are counted from the one after the push or pop edge, and each count
  // is read between edges, after the design has settled.
  task automatic quiet_fifo(input int write_rate);
    writer_on = write_rate > 0;
    w_rate    = write_rate;
    r_rate    = 0;
    repeat (40) @(posedge rclk);
    repeat (40) @(posedge wclk);
  endtask

  task automatic read_count_latency(output int edges);
    realtime pushed_at;
    logic [CW-1:0] start_count;
    @(posedge wclk);
    push_once = 1'b1;
    @(posedge wclk);
    pushed_at = $realtime;
    start_count = rd_count;
    if (!wr_en || wr_full) fail("latency probe: the push was not taken");
    edges = 0;
    do begin
      @(posedge rclk);
      if ($realtime > pushed_at) edges++;
      @(negedge rclk);
    end while (rd_count == start_count && edges < 20);
  endtask

  task automatic write_count_latency(output int edges);
    realtime popped_at;
    logic [CW-1:0] start_count;
    @(posedge rclk);
    pop_once = 1'b1;
    @(posedge rclk);
    popped_at = $realtime;
    start_count = wr_count;
    if (!rd_en || rd_empty) fail("latency probe: the pop was not taken");
    edges = 0;
    do begin
      @(posedge wclk);
      if ($realtime > popped_at) edges++;
      @(negedge wclk);
    end while (wr_count == start_count && edges < 20);
  endtask

  // side: 1 write, 2 read, 3 both
  task automatic reset_side(input int side);
    int hold_cycles = $urandom_range(1, 12);
    if (side[0]) w_arst_n = 1'b0;
    if (side[1]) r_arst_n = 1'b0;
    if (side[0]) repeat (hold_cycles) @(posedge wclk);
    else         repeat (hold_cycles) @(posedge rclk);
    #($urandom_range(0, 9000) * 1ps);
    w_arst_n = 1'b1;
    r_arst_n = 1'b1;
  endtask

  task automatic check_clear(input int side);
    if (w_closed_seen == 0) fail("write side never closed");
    if (r_closed_seen == 0) fail("read side never closed");
    if (side == 1 && (r_far_count != 1 || w_far_count != 0))
      fail($sformatf("write reset: far_reset pulses w=%0d r=%0d, expected 0 and 1", w_far_count, r_far_count));
    if (side == 2 && (w_far_count != 1 || r_far_count != 0))
      fail($sformatf("read reset: far_reset pulses w=%0d r=%0d, expected 1 and 0", w_far_count, r_far_count));
    if (side == 3 && (w_far_count > 1 || r_far_count > 1))
      fail($sformatf("both reset: far_reset pulses w=%0d r=%0d", w_far_count, r_far_count));
  endtask

  task automatic one_reset(input int side);
    clear_monitors();
    #($urandom_range(0, 200000) * 1ps);
    reset_side(side);
    wait_open(20000);
    repeat (4) @(posedge wclk);
    repeat (4) @(posedge rclk);
    check_clear(side);
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    passed = 0;
    failed = 0;
    rclk_run = 1'b1;
    w_arst_n = 1'b1;
    r_arst_n = 1'b1;
    por_arst_n = 1'b1;
    w_hold = 1'b0;
    r_hold = 1'b0;
    wr_en = 1'b0;
    rd_en = 1'b0;
    wr_data = '0;
    checking = 1'b0;
    full_seen = 0;
    empty_seen = 0;
    w_rate = 60;
    writer_on = 1'b1;
    w_epoch = 0;
    w_seq = 0;
    w_closed_epoch = 0;
    w_was_open = 1'b0;
    w_first = 1'b0;
    push_once = 1'b0;
    pop_once = 1'b0;
    w_open_q = 1'b0;
    w_open_qq = 1'b0;
    r_rate = 60;
    r_epoch = 0;
    r_seq = 0;
    r_min_epoch = 1;
    popped = 0;
    r_was_open = 1'b0;

    begin_test();
    #1ns;
    por_arst_n = 1'b0;
    w_arst_n = 1'b0;
    r_arst_n = 1'b0;
    #50ns;
    checking = 1'b1;
    por_arst_n = 1'b1;
    w_arst_n = 1'b1;
    #37ns;
    r_arst_n = 1'b1;
    wait_open(20000);
    end_test("power-up opens both sides");

    begin_test();
    traffic(WORDS);
    drain();
    end_test("random traffic, order and no loss");

    begin_test();
    full_seen = 0;
    empty_seen = 0;
    w_rate = 95; r_rate = 20;
    traffic(WORDS / 4);
    w_rate = 20; r_rate = 95;
    traffic(WORDS / 4);
    w_rate = 60; r_rate = 60;
    drain();
    if (full_seen == 0) fail("FIFO never reported full with DEPTH words");
    if (empty_seen == 0) fail("FIFO never ran empty");
    end_test("full and empty limits");

    begin_test();
    repeat (5) begin
      one_reset(1);
      traffic(50);
    end
    drain();
    end_test("write side reset in traffic");

    begin_test();
    repeat (5) begin
      one_reset(2);
      traffic(50);
    end
    drain();
    end_test("read side reset in traffic");

    begin_test();
    repeat (5) begin
      one_reset(3);
      traffic(50);
    end
    drain();
    end_test("both sides reset in traffic");

    // Hold on the read side delays the clear after a write reset
    begin_test();
    r_hold = 1'b1;
    reset_side(1);
    repeat (40) @(posedge rclk);
    if (w_open || r_open) fail("a side opened while r_hold was high");
    r_hold = 1'b0;
    wait_open(20000);
    traffic(50);
    w_hold = 1'b1;
    reset_side(2);
    repeat (40) @(posedge wclk);
    if (w_open || r_open) fail("a side opened while w_hold was high");
    w_hold = 1'b0;
    wait_open(20000);
    traffic(50);
    w_hold = 1'b1;
    reset_side(1);
    repeat (40) @(posedge wclk);
    if (w_open || r_open) fail("a side opened while the reset side held its clear");
    w_hold = 1'b0;
    wait_open(20000);
    traffic(50);
    drain();
    end_test("hold delays the clear");

    // A stopped read clock keeps the write side closed
    begin_test();
    @(negedge rclk);
    rclk_run = 1'b0;
    reset_side(1);
    repeat (60) @(posedge wclk);
    if (w_open) fail("write side opened while the read clock was stopped");
    rclk_run = 1'b1;
    wait_open(20000);
    traffic(50);
    drain();
    end_test("stopped far clock keeps the FIFO closed");

    // The far count follows a single push or pop after a fixed number of edges
    begin_test();
    begin
      int edges;
      drain();
      quiet_fifo(0);
      read_count_latency(edges);   // a head first, so the count no longer waits for one
      quiet_fifo(0);
      repeat (PROBES) begin
        read_count_latency(edges);
        if (edges != READ_COUNT_EDGES)
          fail($sformatf("read count followed a push after %0d read edges, expected %0d", edges, READ_COUNT_EDGES));
      end
      quiet_fifo(100);
      repeat (DEPTH) @(posedge wclk);
      if (!wr_full) fail("latency probe: the FIFO did not fill");
      quiet_fifo(0);
      repeat (PROBES) begin
        write_count_latency(edges);
        if (edges != WRITE_COUNT_EDGES)
          fail($sformatf("write count followed a pop after %0d write edges, expected %0d", edges, WRITE_COUNT_EDGES));
        repeat (10) @(posedge wclk);
      end
      if (wr_full) fail("latency probe: still full after the pops");
      w_rate = 60;
      r_rate = 60;
      writer_on = 1'b1;
      drain();
      $display("pointer latency: %0d read edges from a push, %0d write edges from a pop", READ_COUNT_EDGES,
               WRITE_COUNT_EDGES);
    end
    end_test("far counts follow a push or pop after a fixed latency");

    begin_test();
    repeat (30) begin
      one_reset($urandom_range(1, 3));
      traffic($urandom_range(0, 40));
    end
    drain();
    end_test("random resets");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(WORDS * 2000ns + 5ms);
    $display("FAIL watchdog timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
