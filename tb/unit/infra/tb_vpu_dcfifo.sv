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
  logic wclk_run;
  logic rclk_run;
  logic w_arst_n;
  logic r_arst_n;
  logic por_arst_n;
  logic wrst_n, rrst_n;
  logic w_por_n, r_por_n;

  initial begin
    wclk = 1'b0;
    forever #(WHALF_PS * 1ps) if (wclk_run) wclk = ~wclk;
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

  // SYNCHRONIZER DELAY
  // Both wrapper sets deliver every synchronizer bit two clocks late. A bit
  // set here is copied from stage 0 to stage 1 just after each destination
  // edge, so it arrives one clock late instead.
  logic          fast_wclear_req, fast_wclear_ack, fast_rclear_req, fast_rclear_ack;
  logic [CW-1:0] fast_rptr, fast_wptr;

  always @(posedge wclk) begin
    #1ps;
    if (fast_wclear_req) dut.u_wclear.u_req_sync.stage[1] = dut.u_wclear.u_req_sync.stage[0];
    if (fast_wclear_ack) dut.u_wclear.u_ack_sync.stage[1] = dut.u_wclear.u_ack_sync.stage[0];
    if (fast_rptr != '0)
      dut.u_rptr_sync.stage[1] = (dut.u_rptr_sync.stage[1] & ~fast_rptr) | (dut.u_rptr_sync.stage[0] & fast_rptr);
  end

  always @(posedge rclk) begin
    #1ps;
    if (fast_rclear_req) dut.u_rclear.u_req_sync.stage[1] = dut.u_rclear.u_req_sync.stage[0];
    if (fast_rclear_ack) dut.u_rclear.u_ack_sync.stage[1] = dut.u_rclear.u_ack_sync.stage[0];
    if (fast_wptr != '0)
      dut.u_wptr_sync.stage[1] = (dut.u_wptr_sync.stage[1] & ~fast_wptr) | (dut.u_wptr_sync.stage[0] & fast_wptr);
  end

  task automatic all_slow();
    fast_wclear_req = 1'b0;
    fast_wclear_ack = 1'b0;
    fast_rclear_req = 1'b0;
    fast_rclear_ack = 1'b0;
    fast_rptr       = '0;
    fast_wptr       = '0;
  endtask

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

  // POINTER COPIES
  // An open side may see only zero or a far pointer launched since its own
  // last clear, and no side may clear while the far side is open. The far
  // pointers launched are kept in Gray code, indexed by value.
  function automatic logic [CW-1:0] to_gray(input logic [CW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  bit            launched_r [1 << CW];   // read pointers since the last write-side clear
  bit            launched_w [1 << CW];   // write pointers since the last read-side clear
  logic [CW-1:0] wbin_last, rbin_last;

  // A pointer moves only on its own clock edge. Each new value is noted
  // just after the edge, before any far edge can take it.
  logic [CW-1:0] rgray_last, wgray_last;

  always @(posedge rclk) begin
    #1ps;
    if (dut.rgray !== rgray_last && !$isunknown(dut.rgray)) launched_r[dut.rgray] = 1'b1;
    rgray_last = dut.rgray;
  end

  always @(posedge wclk) begin
    #1ps;
    if (dut.wgray !== wgray_last && !$isunknown(dut.wgray)) launched_w[dut.wgray] = 1'b1;
    wgray_last = dut.wgray;
  end

  always @(posedge wclk) begin
    if (checking && w_open && dut.rgray_seen != '0 && !launched_r[dut.rgray_seen])
      fail($sformatf("write side open with read pointer copy %b, not launched since its last clear", dut.rgray_seen));
    if (checking && w_open && dut.rbin_seen != '0 && !launched_r[to_gray(dut.rbin_seen)])
      fail($sformatf("write side open with decoded read pointer %0d, not launched since its last clear", dut.rbin_seen));
    if (checking && dut.w_clear && r_open)
      fail("write side clears its pointers while the read side is open");
    if (dut.w_clear)
      for (int i = 0; i < (1 << CW); i++) launched_r[i] = 1'b0;
  end

  always @(posedge rclk) begin
    if (checking && r_open && dut.wgray_seen != '0 && !launched_w[dut.wgray_seen])
      fail($sformatf("read side open with write pointer copy %b, not launched since its last clear", dut.wgray_seen));
    if (checking && dut.r_clear && w_open)
      fail("read side clears its pointers while the write side is open");
    if (dut.r_clear)
      for (int i = 0; i < (1 << CW); i++) launched_w[i] = 1'b0;
  end

  if (USE_RAM) begin : g_ram_copy
    always @(posedge rclk)
      if (checking && r_open && dut.g_ram.wbin_seen != '0 && !launched_w[to_gray(dut.g_ram.wbin_seen)])
        fail($sformatf("read side open with decoded write pointer %0d, not launched since its last clear",
                       dut.g_ram.wbin_seen));
  end

  // A pointer moves by one, or to zero in a clear while the far side is
  // closed. A reset must leave it where it is.
  always @(dut.wbin) begin
    if (checking && r_open && dut.wbin !== wbin_last && dut.wbin != wbin_last + 1'b1)
      fail($sformatf("write pointer moved from %0d to %0d while the read side was open", wbin_last, dut.wbin));
    wbin_last = dut.wbin;
  end

  always @(dut.rbin) begin
    if (checking && w_open && dut.rbin !== rbin_last && dut.rbin != rbin_last + 1'b1)
      fail($sformatf("read pointer moved from %0d to %0d while the write side was open", rbin_last, dut.rbin));
    rbin_last = dut.rbin;
  end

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

  // REPLAY CASES
  // Each case puts one event order of the clear handshake on the design.
  // Traffic stops and every push and pop is placed by hand, so the pointers
  // are known when a reset comes.
  realtime wclk_rise, rclk_rise, w_clear_at;

  always @(posedge wclk) begin
    wclk_rise = $realtime;
    if (dut.w_clear) w_clear_at = $realtime;
  end

  always @(posedge rclk) rclk_rise = $realtime;

  task automatic replay_setup(input int write_pointer, input int read_pointer);
    all_slow();
    writer_on = 1'b0;
    w_rate = 0;
    r_rate = 0;
    w_hold = 1'b0;
    r_hold = 1'b0;
    w_arst_n = 1'b0;
    r_arst_n = 1'b0;
    repeat (2) @(posedge rclk);
    w_arst_n = 1'b1;
    r_arst_n = 1'b1;
    wait_open(20000);
    repeat (4) @(posedge wclk);

    // pushes and pops
    for (int i = 0; i < 4 * DEPTH && int'(dut.wbin) != write_pointer; i++) begin
      @(posedge wclk);
      push_once = 1'b1;
      @(posedge wclk);
      @(negedge wclk);
    end
    for (int i = 0; i < 4 * DEPTH && int'(dut.rbin) != read_pointer; i++) begin
      @(posedge rclk);
      pop_once = 1'b1;
      @(posedge rclk);
      @(negedge rclk);
    end

    // copies settle
    repeat (6) @(posedge rclk);
    repeat (6) @(posedge wclk);
    if (int'(dut.wbin) != write_pointer || int'(dut.rbin) != read_pointer)
      fail($sformatf("replay setup: pointers at %0d and %0d, expected %0d and %0d", dut.wbin, dut.rbin,
                     write_pointer, read_pointer));
  endtask

  task automatic replay_finish();
    all_slow();
    w_hold = 1'b0;
    r_hold = 1'b0;
    wclk_run = 1'b1;
    rclk_run = 1'b1;
    wait_open(20000);
    w_rate = 60;
    r_rate = 60;
    writer_on = 1'b1;
    traffic(50);
    drain();
  endtask

  task automatic stop_wclk();
    @(negedge wclk);
    wclk_run = 1'b0;
  endtask

  task automatic stop_rclk();
    @(negedge rclk);
    rclk_run = 1'b0;
  endtask

  task automatic replay_cases();
    realtime next_write, next_read;

    // The read side opens a registered clock after it sees clear_req low. A
    // stopped read clock lets the write side clear and lower its request
    // between two read edges, and the request then arrives a clock before
    // the pointer. Model trace fifo_clear_no_settled.trace.
    begin_test();
    replay_setup(5, 3);
    w_hold = 1'b1;
    w_arst_n = 1'b0;
    repeat (2) @(posedge wclk);
    w_arst_n = 1'b1;
    for (int i = 0; i < 200 && !dut.u_wclear.far_ack_seen; i++) @(negedge wclk);
    if (!dut.u_wclear.far_ack_seen) fail("replay: clear_ack never reached the write side");
    stop_rclk();
    @(negedge wclk);
    w_hold = 1'b0;
    for (int i = 0; i < 20 && dut.w_clear_req; i++) @(negedge wclk);
    if (dut.w_clear_req) fail("replay: the write side kept clear_req high");
    fast_rclear_req = 1'b1;
    rclk_run = 1'b1;
    repeat (4) @(posedge rclk);
    replay_finish();
    end_test("replay: write reset, clear_req falls a read clock before the pointer");

    // The same order from the read side. The write side holds its decoded
    // copy at zero until it opens, because the raw copy still shows the old
    // read pointer in the clock before. Model trace fifo_clear_decode_open.trace.
    begin_test();
    replay_setup(5, 3);
    r_hold = 1'b1;
    r_arst_n = 1'b0;
    repeat (2) @(posedge rclk);
    r_arst_n = 1'b1;
    for (int i = 0; i < 200 && !dut.u_rclear.far_ack_seen; i++) @(negedge rclk);
    if (!dut.u_rclear.far_ack_seen) fail("replay: clear_ack never reached the read side");
    stop_wclk();
    @(negedge rclk);
    r_hold = 1'b0;
    for (int i = 0; i < 20 && dut.r_clear_req; i++) @(negedge rclk);
    if (dut.r_clear_req) fail("replay: the read side kept clear_req high");
    fast_wclear_req = 1'b1;
    wclk_run = 1'b1;
    repeat (4) @(posedge wclk);
    replay_finish();
    end_test("replay: read reset, clear_req falls a write clock before the pointer");

    // The write side clears in the last write clock before a read edge and
    // lowers clear_req in the first one after it. The request crosses in one
    // read clock and the pointer in two.
    begin_test();
    replay_setup(5, 3);
    w_hold = 1'b1;
    w_arst_n = 1'b0;
    repeat (2) @(posedge wclk);
    w_arst_n = 1'b1;
    for (int i = 0; i < 200 && !dut.u_wclear.far_ack_seen; i++) @(negedge wclk);
    if (!dut.u_wclear.far_ack_seen) fail("replay: clear_ack never reached the write side");
    for (int i = 0; i < 20; i++) begin
      @(negedge wclk);
      next_write = $realtime + WHALF_PS * 1ps;
      next_read  = rclk_rise + 2 * RHALF_PS * 1ps;
      while (next_read <= next_write) next_read += 2 * RHALF_PS * 1ps;
      if (next_read > next_write + 100ps && next_read < next_write + 2 * WHALF_PS * 1ps - 100ps) break;
    end
    w_hold = 1'b0;
    fast_rclear_req = 1'b1;
    repeat (2) @(posedge rclk);
    if (!(w_clear_at < next_read && next_read < w_clear_at + 2 * WHALF_PS * 1ps))
      fail($sformatf("replay: write clear at %0t, not in the write clock before the read edge at %0t", w_clear_at,
                     next_read));
    repeat (4) @(posedge rclk);
    replay_finish();
    end_test("replay: write clear just before a read edge, clear_req just after it");

    // A write reset with the write pointer at 5 (Gray 0111) while the read
    // side is open. Bit 1 of the pointer crosses in one read clock and the
    // request in two, so a pointer cleared by the reset shows as 0101 for a
    // clock before the read side closes. Model traces
    // fifo_clear_reset_clears.trace and fifo_clear_reset_copy.trace.
    begin_test();
    replay_setup(5, 3);
    fast_wptr = CW'(2);
    @(negedge rclk);
    w_arst_n = 1'b0;
    repeat (3) @(posedge rclk);
    w_arst_n = 1'b1;
    fast_wptr = '0;
    replay_finish();
    end_test("replay: write reset with the write pointer at 5, pointer bit 1 ahead of clear_req");

    // A write reset while the read clock is stopped and the read side is
    // open. The write side raises clear_req and leaves its reset, and must
    // still wait for the read side's clear_ack before it clears.
    begin_test();
    replay_setup(5, 3);
    stop_rclk();
    w_arst_n = 1'b0;
    repeat (3) @(posedge wclk);
    w_arst_n = 1'b1;
    repeat (20) @(posedge wclk);
    if (!dut.w_clear_req) fail("replay: the write side did not raise clear_req for its reset");
    if (!r_open) fail("replay: the stopped read side is not open");
    rclk_run = 1'b1;
    replay_finish();
    end_test("replay: write reset with the read clock stopped and the read side open");
  endtask

  // The traces of the clear model that the cases above do not cover
  task automatic model_cases();
    // Model traces fifo_clear.trace and fifo_clear_copy_check.trace. The
    // read side clears, lowers clear_req and is reset again before the write
    // side's clear_ack falls. The write side takes the short low and opens,
    // while the read side, its synchronizer refilled with the old clear_ack,
    // clears once more.
    begin_test();
    replay_setup(2, 2);
    r_arst_n = 1'b0;
    repeat (2) @(posedge rclk);
    r_arst_n = 1'b1;
    for (int i = 0; i < 200 && !dut.r_clear; i++) @(negedge rclk);
    for (int i = 0; i < 20 && dut.r_clear_req; i++) @(negedge rclk);
    if (dut.r_clear_req) fail("replay: the read side kept clear_req high");
    for (int i = 0; i < 20 && dut.u_wclear.u_req_sync.stage[0]; i++) @(negedge wclk);
    @(posedge wclk);
    stop_wclk();
    if (!dut.w_clear_ack) fail("replay: clear_ack fell before the read side was reset again");
    r_arst_n = 1'b0;
    @(negedge rclk);
    r_arst_n = 1'b1;
    for (int i = 0; i < 20 && !dut.rrst_n; i++) @(negedge rclk);
    @(negedge rclk);
    if (!dut.u_rclear.u_ack_sync.stage[0]) fail("replay: the read side did not take the old clear_ack");
    stop_rclk();
    wclk_run = 1'b1;
    for (int i = 0; i < 20 && !w_open; i++) @(negedge wclk);
    if (!w_open) fail("replay: the write side did not open on the short low");
    stop_wclk();
    rclk_run = 1'b1;
    repeat (4) @(posedge rclk);
    replay_finish();
    end_test("replay: read side reset again before clear_ack falls, clears on the old clear_ack");
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    passed = 0;
    failed = 0;
    all_slow();
    wclk_run = 1'b1;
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

    if ($test$plusargs("replay_model")) begin
      model_cases();
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    if ($test$plusargs("replay")) begin
      replay_cases();
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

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
