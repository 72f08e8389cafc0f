// Unit testbench of one trace unit against a counting probe.
`timescale 1ns / 1ps

module tb_trace_unit;

  localparam int RING = 2048;

  localparam logic [3:0] CONTROL = 4'h0, STATUS = 4'h1, PRETRIGGER = 4'h2;
  localparam logic [3:0] MASK0 = 4'h4, MASK1 = 4'h5, MASK2 = 4'h6;
  localparam logic [3:0] VALUE0 = 4'h8, VALUE1 = 4'h9, VALUE2 = 4'hA;

  localparam int IDLE = 0, ARMED = 1, TRIGGERED = 2, STOPPED = 3;
  localparam int CAUSE_COMPLETE = 0, CAUSE_STOP = 1, CAUSE_RESET = 2, CAUSE_CLOCK = 3;

  localparam real HOST_PERIOD = 16.666;

  // CLOCKS
  real  probed_half = 3.704;
  bit   probed_run = 1'b1;
  logic clk = 1'b0;
  logic host_clk = 1'b0;

  // Probed rising edges fall on even picoseconds and host rising edges on odd
  // ones, so the two clocks never share an edge. The probed clock stops low.
  initial begin
    int half_ps;
    if (!$value$plusargs("probed_half_ps=%d", half_ps)) half_ps = 3704;
    probed_half = half_ps / 1000.0;
    #((1000 + half_ps % 2) / 1000.0);
    forever begin
      #(probed_half);
      if (probed_run || clk) clk = ~clk;
    end
  end

  always #8.333 host_clk = ~host_clk;

  // PROBED DOMAIN
  logic        por_n = 1'b0;
  logic        domain_rst_n = 1'b0;
  logic [31:0] count;
  logic [71:0] probe;

  always_ff @(posedge clk or negedge domain_rst_n)
    if (!domain_rst_n) count <= '0;
    else               count <= count + 1'b1;

  function automatic logic [71:0] pattern(input logic [31:0] value);
    logic [31:0] hash;
    hash = value * 32'h9E37_79B1;
    return {value[7:0] ^ 8'h5A, hash, value};
  endfunction

  assign probe = pattern(count);

  // DUT
  logic        host_rst_n = 1'b0;
  logic        reg_wr = 1'b0;
  logic        reg_rd = 1'b0;
  logic [3:0]  reg_offset = STATUS;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_read_value;
  logic        reg_read_hit;
  logic        read_en = 1'b0;
  logic [10:0] read_index = '0;
  logic [71:0] read_data;
  logic        stopped;

  trace_unit dut (
    .clk            (clk),
    .por_n          (por_n),
    .domain_rst_n   (domain_rst_n),
    .test_en        (1'b0),
    .probe          (probe),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_offset     (reg_offset),
    .reg_wdata      (reg_wdata),
    .reg_read_value (reg_read_value),
    .reg_read_hit   (reg_read_hit),
    .read_en        (read_en),
    .read_index     (read_index),
    .read_data      (read_data),
    .stopped        (stopped)
  );

  // RESULTS
  int    passed = 0;
  int    failed = 0;
  string why = "";

  task automatic check(input string name, input bit condition, input string detail = "");
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s%s", name, detail == "" ? "" : {": ", detail});
    end
  endtask

  function automatic void expect_that(input bit condition, input string message);
    if (!condition && why.len() < 600) why = {why, why == "" ? "" : "; ", message};
  endfunction

  task automatic finish_case(input string name);
    check(name, why == "", why);
    why = "";
  endtask

  // STATUS MONITOR
  // Every host clock where the status register is selected, the state must
  // follow IDLE/STOPPED -> ARMED -> TRIGGERED -> STOPPED, leaving IDLE or
  // STOPPED only after an ARM that the unit can take.
  bit          arm_allowed = 1'b0;
  bit          arm_dropping = 1'b0;
  bit          seen_triggered = 1'b0;
  int          monitor_errors = 0;
  logic [1:0]  last_state = 2'd0;

  always @(negedge host_clk) begin
    #2;
    if (host_rst_n && reg_offset == STATUS) begin
      logic [31:0] s;
      logic [1:0]  state;
      bit          legal;
      s = reg_read_value;
      state = s[1:0];
      if (stopped !== (state == 2'd3)) monitor_report($sformatf("stopped %b with status %h", stopped, s));
      if (state != 2'd3 && (s[5:4] != 0 || s[18:8] != 0 || s[31:20] != 0))
        monitor_report($sformatf("record fields set while not STOPPED, status %h", s));
      if (s[3] || s[7:6] != 0 || s[19]) monitor_report($sformatf("reserved status bits set, %h", s));
      if (state == 2'd1 && s[2]) monitor_report($sformatf("ARMED with bit 2 set, %h", s));
      if (state == 2'd2 && !s[2]) monitor_report($sformatf("TRIGGERED without bit 2, %h", s));
      if (state == 2'd3 && s[31:20] > 12'd2048) monitor_report($sformatf("more than 2048 samples held, %h", s));
      if (state == 2'd2) seen_triggered = 1'b1;
      if (state != last_state) begin
        legal = (state == 2'd1 && arm_allowed)
             || (arm_dropping && (state == 2'd1 || last_state == 2'd1))
             || (last_state == 2'd1 && state inside {2'd2, 2'd3})
             || (last_state == 2'd2 && state == 2'd3);
        if (!legal) monitor_report($sformatf("state %0d after %0d, status %h", state, last_state, s));
        if (state == 2'd1) arm_allowed = 1'b0;
      end
      last_state = state;
    end
  end

  function automatic void monitor_report(input string message);
    monitor_errors++;
    if (monitor_errors <= 10) $display("  monitor at %0t: %s", $time, message);
  endfunction

  // HOST ACCESS
  // Inputs change on the falling host edge and outputs are sampled 1 ns
  // after it, so no bench process races the DUT at a rising edge.
  task automatic reg_write(input logic [3:0] offset, input logic [31:0] data);
    @(negedge host_clk);
    reg_wr     = 1'b1;
    reg_offset = offset;
    reg_wdata  = data;
    @(negedge host_clk);
    reg_wr     = 1'b0;
    reg_offset = STATUS;
    reg_wdata  = '0;
  endtask

  task automatic reg_read(input logic [3:0] offset, output logic [31:0] data, output logic hit);
    @(negedge host_clk);
    reg_rd     = 1'b1;
    reg_offset = offset;
    #1;
    data = reg_read_value;
    hit  = reg_read_hit;
    @(negedge host_clk);
    reg_rd     = 1'b0;
    reg_offset = STATUS;
  endtask

  task automatic read_status(output logic [31:0] s);
    @(negedge host_clk);
    #1;
    s = reg_read_value;
  endtask

  function automatic int held(input logic [31:0] s);
    return int'(s[31:20]);
  endfunction

  function automatic int trigger_index(input logic [31:0] s);
    return int'(s[18:8]);
  endfunction

  function automatic string show(input logic [31:0] s);
    return $sformatf("state %0d triggered %0d cause %0d index %0d held %0d", s[1:0], s[2], s[5:4],
                     s[18:8], s[31:20]);
  endfunction

  // Reads are issued on every host clock, and each answer is taken exactly two
  // host clocks after its read_en.
  logic [71:0] record [RING];
  logic [71:0] saved [RING];

  task automatic read_record(input int first, input int last);
    for (int k = 0; k < last - first + 3; k++) begin
      @(negedge host_clk);
      read_en    = first + k <= last;
      read_index = 11'(first + k);
      #1;
      if (k >= 2) record[first + k - 2] = read_data;
    end
    @(negedge host_clk);
    read_en = 1'b0;
  endtask

  // Samples from index first to 2047 are the counting probe, one count apart
  function automatic bit contiguous(input int first, input int last, output string message);
    message = "";
    for (int i = first; i <= last; i++) begin
      if (record[i] !== pattern(record[i][31:0])) begin
        message = $sformatf("index %0d holds %h, not a probe word", i, record[i]);
        return 0;
      end
      if (i > first && record[i][31:0] != record[i - 1][31:0] + 1) begin
        message = $sformatf("index %0d holds count %0d after %0d", i, record[i][31:0], record[i - 1][31:0]);
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void expect_contiguous(input int first, input int last);
    string message;
    if (!contiguous(first, last, message)) expect_that(0, message);
  endfunction

  // CONTROL
  logic [31:0] arm_count;

  // The host shows ARMED from the write until the unit acknowledges, at most
  // four probed and four host clocks, and not at all once it has declared
  // the probed clock stopped. One more host clock covers the status register.
  task automatic arm(input bit dropped, input bit clock_stopped = 1'b0);
    logic [31:0] previous, s;
    int clocks, window;
    window = clock_stopped ? 0 : int'($ceil(4.0 * 2.0 * probed_half / HOST_PERIOD)) + 5;
    read_status(previous);
    arm_allowed    = !dropped;
    arm_dropping   = dropped;
    seen_triggered = 1'b0;
    reg_write(CONTROL, 32'h1);
    arm_count = count;
    read_status(s);
    if (dropped) begin
      clocks = 1;
      while (s != previous && clocks < 32) begin
        read_status(s);
        clocks++;
      end
      expect_that(s == previous, $sformatf("dropped ARM left the status at %s", show(s)));
      expect_that(clocks - 1 <= window, $sformatf("dropped ARM showed ARMED for %0d host clocks, at most %0d",
                                                  clocks - 1, window));
      if (clocks > 1) $display("  dropped ARM showed ARMED for %0d host clocks", clocks - 1);
      read_status(s);
      arm_dropping = 1'b0;
    end else begin
      if (s != 32'h1) read_status(s);
      expect_that(s == 32'h1, $sformatf("status %h two host clocks after ARM, not ARMED", s));
    end
  endtask

  task automatic stop_unit();
    reg_write(CONTROL, 32'h2);
  endtask

  function automatic int host_clocks(input int probed_clocks);
    return int'(probed_clocks * 2.0 * probed_half / HOST_PERIOD) + 200;
  endfunction

  task automatic wait_stopped(input int limit, output logic [31:0] s);
    for (int i = 0; i < limit; i++) begin
      read_status(s);
      if (s[1:0] == 2'd3) return;
    end
    expect_that(0, $sformatf("not STOPPED after %0d host clocks, %s", limit, show(s)));
  endtask

  task automatic wait_count(input logic [31:0] target);
    while (count < target) @(posedge clk);
  endtask

  // Runs for all its clocks even after a mismatch, so that a failure does
  // not shift the timing of what follows
  task automatic hold_status(input int clocks, input logic [31:0] expected, input string when);
    logic [31:0] s;
    bit          reported;
    reported = 1'b0;
    for (int i = 0; i < clocks; i++) begin
      read_status(s);
      if (s != expected && !reported) begin
        expect_that(0, $sformatf("%s: %s, was %s", when, show(s), show(expected)));
        reported = 1'b1;
      end
    end
  endtask

  // Trigger on one value of the counter, with the value bits outside the mask
  // set so that a mask that is not applied shows up.
  task automatic set_count_trigger(input int pre, input logic [31:0] at_count, input bit write_pre = 1);
    if (write_pre) reg_write(PRETRIGGER, 32'(pre));
    reg_write(MASK0, 32'hFFFF_FFFF);
    reg_write(MASK1, 32'h0);
    reg_write(MASK2, 32'h0);
    reg_write(VALUE1, 32'hC3A5_5A3C);
    reg_write(VALUE2, 32'h0000_0096);
    reg_write(VALUE0, at_count);
  endtask

  // A trigger that cannot match: the count already passed
  task automatic set_no_trigger();
    set_count_trigger(0, count - 32'd5);
  endtask

  // The first sample lies within a few probed clocks of the ARM write
  function automatic void expect_first_sample(input int index);
    logic [31:0] first;
    first = record[index][31:0];
    expect_that(first + 32'd2 >= arm_count && first <= arm_count + 32'd64,
                $sformatf("first sample count %0d, ARM written at count %0d", first, arm_count));
  endfunction

  // CASES
  // A STOP written now ends an untriggered record: the held samples count on
  // from the ARM to within 64 counts of the STOP write
  task automatic stop_and_check_record(output int n, output logic [31:0] stop_count);
    logic [31:0] s;
    stop_count = count;
    stop_unit();
    wait_stopped(400, s);
    n = held(s);
    expect_that(s[5:4] == CAUSE_STOP && !s[2], $sformatf("status %s", show(s)));
    if (n >= 1 && n <= RING) begin
      read_record(RING - n, RING - 1);
      expect_contiguous(RING - n, RING - 1);
      if (n < RING) expect_first_sample(RING - n);
      expect_that(record[RING - 1][31:0] <= stop_count + 32'd64,
                  $sformatf("last sample count %0d, STOP written at %0d", record[RING - 1][31:0], stop_count));
    end
  endtask

  task automatic case_pre(input string name, input int pre, input bit write_pre);
    logic [31:0] s, at_count;
    at_count = count + 32'(pre) + 32'd300;
    set_count_trigger(pre, at_count, write_pre);
    arm(0);
    wait_stopped(host_clocks(pre + 2400), s);
    expect_that(s[5:4] == CAUSE_COMPLETE && s[2] && held(s) == RING && trigger_index(s) == pre,
                $sformatf("status %s", show(s)));
    read_record(0, RING - 1);
    expect_contiguous(0, RING - 1);
    expect_that(record[pre] === pattern(at_count),
                $sformatf("index %0d holds count %0d, trigger at %0d", pre, record[pre][31:0], at_count));
    if (pre < RING - 1) expect_that(seen_triggered, "TRIGGERED never seen while writing the record");
    finish_case(name);
  endtask

  task automatic case_mask_zero(input string name, input int pre);
    logic [31:0] s;
    reg_write(PRETRIGGER, 32'(pre));
    reg_write(MASK0, 32'h0);
    reg_write(MASK1, 32'h0);
    reg_write(MASK2, 32'h0);
    reg_write(VALUE0, 32'h1234_5678);
    arm(0);
    wait_stopped(host_clocks(2200), s);
    expect_that(s[5:4] == CAUSE_COMPLETE && s[2] && held(s) == RING && trigger_index(s) == pre,
                $sformatf("status %s", show(s)));
    read_record(0, RING - 1);
    expect_contiguous(0, RING - 1);
    expect_first_sample(0);
    finish_case(name);
  endtask

  // A pattern over all three mask words, chosen so that its first match after
  // the ARM is well past PRE samples
  task automatic case_pattern(input string name, input int pre);
    logic [71:0] mask, value;
    logic [31:0] s, start, at_count;
    mask = {8'h0C, 32'h0F00_8001, 32'h0000_0FF0};
    start = count;
    at_count = start + 32'(pre) + 32'd400;
    forever begin
      bit early;
      value = pattern(at_count) & mask;
      early = 0;
      for (logic [31:0] c = start; c != at_count; c++)
        if (((pattern(c) ^ value) & mask) == 0) early = 1;
      if (!early) break;
      at_count++;
    end
    reg_write(PRETRIGGER, 32'(pre));
    reg_write(MASK0, mask[31:0]);
    reg_write(MASK1, mask[63:32]);
    reg_write(MASK2, {24'h0, mask[71:64]});
    reg_write(VALUE0, value[31:0] | ~mask[31:0]);
    reg_write(VALUE1, value[63:32] | ~mask[63:32]);
    reg_write(VALUE2, {24'hFFFFFF, value[71:64] | ~mask[71:64]});
    arm(0);
    wait_stopped(host_clocks(pre + 2600), s);
    expect_that(s[5:4] == CAUSE_COMPLETE && s[2] && held(s) == RING && trigger_index(s) == pre,
                $sformatf("status %s", show(s)));
    read_record(0, RING - 1);
    expect_contiguous(0, RING - 1);
    expect_that(record[pre] === pattern(at_count),
                $sformatf("index %0d holds count %0d, first match at %0d", pre, record[pre][31:0], at_count));
    finish_case(name);
  endtask

  task automatic case_stop_early(input string name, input int samples);
    logic [31:0] stop_count;
    int n;
    set_no_trigger();
    arm(0);
    wait_count(arm_count + 32'(samples));
    stop_and_check_record(n, stop_count);
    if (samples + 64 < RING) expect_that(n >= samples - 64 && n <= samples + 64,
                                         $sformatf("%0d samples held after about %0d", n, samples));
    else                     expect_that(n == RING, $sformatf("%0d samples held after %0d", n, samples));
    finish_case(name);
  endtask

  task automatic case_stop_after_trigger(input string name);
    logic [31:0] s, at_count;
    int n, index;
    at_count = count + 32'd100 + 32'd300;
    set_count_trigger(100, at_count);
    arm(0);
    wait_count(at_count + 32'd200);
    stop_unit();
    wait_stopped(400, s);
    n = held(s);
    index = trigger_index(s);
    expect_that(s[5:4] == CAUSE_STOP && s[2] && n > 300 && n < RING, $sformatf("status %s", show(s)));
    if (n >= 1 && n <= RING) begin
      read_record(RING - n, RING - 1);
      expect_contiguous(RING - n, RING - 1);
      expect_first_sample(RING - n);
      expect_that(index == RING - 1 - int'(record[RING - 1][31:0] - at_count),
                  $sformatf("trigger index %0d with %0d samples after the trigger", index,
                            record[RING - 1][31:0] - at_count));
      expect_that(record[index] === pattern(at_count),
                  $sformatf("index %0d holds count %0d, trigger at %0d", index, record[index][31:0], at_count));
    end
    finish_case(name);
  endtask

  task automatic case_settings_while_armed(input string name);
    logic [31:0] s, at_count;
    at_count = count + 32'd200 + 32'd1500;
    set_count_trigger(200, at_count);
    arm(0);
    reg_write(PRETRIGGER, 32'd50);
    reg_write(MASK0, 32'h0);
    reg_write(VALUE0, count + 32'd600);
    wait_stopped(host_clocks(4000), s);
    expect_that(s[5:4] == CAUSE_COMPLETE && s[2] && held(s) == RING && trigger_index(s) == 200,
                $sformatf("first record %s", show(s)));
    read_record(0, RING - 1);
    expect_contiguous(0, RING - 1);
    expect_that(record[200] === pattern(at_count),
                $sformatf("first record index 200 holds count %0d, trigger at %0d", record[200][31:0], at_count));

    // The settings written while armed, mask 0 and PRE 50, apply from this ARM
    arm(0);
    wait_stopped(host_clocks(2200), s);
    expect_that(s[5:4] == CAUSE_COMPLETE && s[2] && held(s) == RING && trigger_index(s) == 50,
                $sformatf("second record %s", show(s)));
    read_record(0, RING - 1);
    expect_contiguous(0, RING - 1);
    expect_first_sample(0);
    finish_case(name);
  endtask

  task automatic case_control_nothing(input string name);
    logic [31:0] previous, s;
    read_status(previous);
    reg_write(CONTROL, 32'h3);
    hold_status(200, previous, "ARM and STOP together on a STOPPED unit");
    reg_write(CONTROL, 32'h2);
    hold_status(200, previous, "STOP on a STOPPED unit");
    reg_write(CONTROL, 32'h0);
    hold_status(50, previous, "CONTROL of 0");
    set_no_trigger();
    arm(0);
    repeat (100) @(posedge host_clk);
    reg_write(CONTROL, 32'h3);
    hold_status(200, 32'h1, "ARM and STOP together on an ARMED unit");
    stop_unit();
    wait_stopped(400, s);
    expect_that(s[5:4] == CAUSE_STOP, $sformatf("status %s", show(s)));
    finish_case(name);
  endtask

  task automatic case_domain_reset(input string name);
    logic [31:0] s, reset_count, last;
    int n, first, written;
    set_no_trigger();
    arm(0);
    wait_count(arm_count + 32'd700);
    @(posedge clk);
    #(probed_half / 2.0);
    reset_count = count;
    domain_rst_n = 1'b0;
    wait_stopped(400, s);
    n = held(s);
    expect_that(s[5:4] == CAUSE_RESET && !s[2] && n > 600 && n < RING, $sformatf("status %s", show(s)));
    if (n >= 1 && n <= RING) begin
      first = RING - n;
      read_record(first, RING - 1);

      // A sample shows its signals two clocks late, so the clock before the
      // reset writes count - 3. Samples after it run on to count - 1 and then
      // show the domain in reset, which the last of them must.
      written = 0;
      for (int i = RING - 1; i > first && record[i] === pattern(32'd0); i--) written++;
      last = record[RING - 1 - written][31:0];
      expect_contiguous(first, RING - 1 - written);
      expect_first_sample(first);
      expect_that(last >= reset_count - 3 && last <= reset_count - 1,
                  $sformatf("last sample before the reset shows count %0d, reset at count %0d", last, reset_count));
      written += int'(last - (reset_count - 3));
      expect_that(written <= 3, $sformatf("%0d samples written after the reset", written));
      expect_that(written == 0 || record[RING - 1] === pattern(32'd0),
                  "the last sample after the reset does not show the domain in reset");
      for (int i = 0; i < RING; i++) saved[i] = record[i];
      $display("  %s: %0d samples held, %0d written after the reset", name, n, written);
    end
    finish_case(name);
  endtask

  task automatic case_arm_dropped_in_reset(input string name);
    logic [31:0] previous;
    int n;
    read_status(previous);
    n = held(previous);
    arm(1);
    hold_status(200, previous, "ARM with the domain in reset");
    domain_rst_n = 1'b1;
    hold_status(400, previous, "after the domain reset ends");
    if (n >= 1 && n <= RING) begin
      read_record(RING - n, RING - 1);
      for (int i = RING - n; i < RING; i++)
        if (record[i] !== saved[i]) begin
          expect_that(0, $sformatf("index %0d changed from %h to %h", i, saved[i], record[i]));
          break;
        end
    end
    finish_case(name);
  endtask

  logic [31:0] clock_stop_record;

  // Stops the probed clock after a falling edge and reads TRACE_STATUS on
  // each host clock until it shows STOPPED, at most limit reads
  task automatic stop_probed_clock(input int limit, output logic [31:0] last_count, output logic [31:0] s,
                                   output int clocks);
    @(negedge clk);
    probed_run = 1'b0;
    @(posedge host_clk);
    last_count = count;
    clocks = 0;
    do begin
      read_status(s);
      clocks++;
    end while (s[1:0] != 2'd3 && clocks < limit);
  endtask

  // The newest sample is the one the probe showed three edges before the stop
  function automatic void expect_last_sample(input logic [31:0] last_count);
    expect_that(record[RING - 1] === pattern(last_count - 32'd3),
                $sformatf("last sample count %0d, last probed edge made count %0d", record[RING - 1][31:0],
                          last_count));
  endfunction

  task automatic case_clock_stop(input string name);
    logic [31:0] s, at_count, last_count;
    int clocks, index;
    at_count = count + 32'd1500 + 32'd300;
    set_count_trigger(1500, at_count);
    arm(0);
    wait_count(at_count + 32'd300);
    stop_probed_clock(400, last_count, s, clocks);
    $display("  %s: STOPPED %0d host clocks after the last probed edge", name, clocks);
    expect_that(clocks >= 40 && clocks <= 80, $sformatf("STOPPED %0d host clocks after the clock stopped", clocks));
    index = trigger_index(s);
    expect_that(s[1:0] == 2'd3 && s[5:4] == CAUSE_CLOCK && s[2] && held(s) == RING,
                $sformatf("status %s", show(s)));
    read_record(0, RING - 1);
    expect_contiguous(0, RING - 1);
    expect_last_sample(last_count);
    expect_that(index == RING - 1 - int'(record[RING - 1][31:0] - at_count),
                $sformatf("trigger index %0d with %0d samples after the trigger", index,
                          record[RING - 1][31:0] - at_count));
    expect_that(record[index] === pattern(at_count),
                $sformatf("index %0d holds count %0d, trigger at %0d", index, record[index][31:0], at_count));
    for (int i = 0; i < RING; i++) saved[i] = record[i];
    clock_stop_record = s;
    finish_case(name);
  endtask

  task automatic case_arm_dropped_clock_stopped(input string name);
    arm(1, 1);
    hold_status(300, clock_stop_record, "ARM with the probed clock stopped");
    finish_case(name);
  endtask

  // The clock returns under the loss hold, so the unit sees its domain in reset
  // and writes at most three samples, at indices 0 to 2.
  task automatic case_clock_return(input string name);
    logic [31:0] last_count;
    last_count = count;
    domain_rst_n = 1'b0;
    repeat (20) @(posedge host_clk);
    probed_run = 1'b1;
    hold_status(300, clock_stop_record, "clock returned with the domain in reset");
    read_record(0, RING - 1);
    for (int i = 3; i < RING; i++)
      if (record[i] !== saved[i]) begin
        expect_that(0, $sformatf("index %0d changed from %h to %h", i, saved[i], record[i]));
        break;
      end
    for (int i = 0; i < 3; i++)
      expect_that(record[i] === saved[i] || record[i] === pattern(last_count - 32'd2)
                  || record[i] === pattern(last_count - 32'd1) || record[i] === pattern(32'd0),
                  $sformatf("index %0d holds %h after the clock returned", i, record[i]));
    for (int i = 0; i < RING; i++) saved[i] = record[i];
    domain_rst_n = 1'b1;
    hold_status(300, clock_stop_record, "domain reset ended after the clock returned");
    read_record(0, RING - 1);
    for (int i = 0; i < RING; i++)
      if (record[i] !== saved[i]) begin
        expect_that(0, $sformatf("index %0d changed from %h to %h after the reset ended", i, saved[i], record[i]));
        break;
      end
    finish_case(name);
  endtask

  // CLOCK STOPS WITHOUT A DOMAIN RESET
  // The probed clock stops for 90 host clocks (1.5 us), past the declaration
  // after 64 host clocks without a heartbeat edge, and runs again with the
  // domain never reset. The record is read once the clock has run for
  // longer than the ring, so a unit that went on writing shows it.
  localparam int DECLARED_STOP = 90, SHORT_STOP = 12;

  task automatic case_declared_stop(input string name, input int samples);
    logic [31:0] s, declared, last_count, oldest;
    int n, clocks, first;
    set_no_trigger();
    arm(0);
    wait_count(arm_count + 32'(samples));
    stop_probed_clock(80, last_count, s, clocks);
    declared = s;
    n = held(s);
    $display("  %s: STOPPED %0d host clocks into the stop, %0d samples held", name, clocks, n);
    expect_that(clocks >= 40 && clocks < 80, $sformatf("STOPPED %0d host clocks after the clock stopped", clocks));
    expect_that(s[1:0] == 2'd3 && s[5:4] == CAUSE_CLOCK && !s[2], $sformatf("status %s with the clock stopped",
                                                                             show(s)));
    if (samples < RING - 64) expect_that(n >= samples - 64 && n <= samples + 64,
                                         $sformatf("%0d samples held after about %0d", n, samples));
    else                     expect_that(n == RING, $sformatf("%0d samples held after %0d", n, samples));
    while (clocks < DECLARED_STOP) begin
      read_status(s);
      clocks++;
    end
    probed_run = 1'b1;

    hold_status(host_clocks(RING), declared, "after the clock returned");
    if (n < 1 || n > RING) n = RING;

    // The three oldest ring entries may hold the first samples after the return
    read_record(RING - n, RING - 1);
    first = n == RING ? 3 : RING - n;
    expect_contiguous(first, RING - 1);
    expect_last_sample(last_count);
    if (n < RING) expect_first_sample(RING - n);
    else begin
      oldest = last_count - 32'd3 - 32'(RING - 1);
      for (int i = 0; i < 3; i++)
        expect_that(record[i] === pattern(oldest + 32'(i)) || (record[i] === pattern(record[i][31:0]) &&
                                                                 record[i][31:0] + 32'd2 >= last_count &&
                                                                 record[i][31:0] <= last_count + 32'd2),
                    $sformatf("index %0d holds count %0d after the return", i, record[i][31:0]));
    end
    finish_case(name);
  endtask

  // A stop of 12 host clocks is never declared, so the unit goes on
  // recording across it and a STOP ends the record as usual
  task automatic case_short_stop(input string name);
    logic [31:0] stop_count;
    int n;
    set_no_trigger();
    arm(0);
    wait_count(arm_count + 32'd600);
    @(negedge clk);
    probed_run = 1'b0;
    repeat (SHORT_STOP) @(posedge host_clk);
    probed_run = 1'b1;
    hold_status(200, 32'h1, "after a short clock stop");
    stop_and_check_record(n, stop_count);
    if (n >= 1 && n <= RING)
      expect_that(record[RING - 1][31:0] + 32'd3 >= stop_count,
                  $sformatf("last sample count %0d, STOP written at %0d", record[RING - 1][31:0], stop_count));
    finish_case(name);
  endtask

  task automatic case_registers(input string name);
    logic [31:0] value, s;
    logic        hit;
    reg_write(PRETRIGGER, 32'hFFFF_FFFF);
    reg_read(PRETRIGGER, value, hit);
    expect_that(value == 32'h7FF, $sformatf("TRACE_PRETRIGGER of all ones reads %h", value));
    reg_write(MASK2, 32'hFFFF_FFFF);
    reg_read(MASK2, value, hit);
    expect_that(value == 32'hFF, $sformatf("TRACE_MASK2 of all ones reads %h", value));
    reg_write(VALUE2, 32'hFFFF_FF81);
    reg_read(VALUE2, value, hit);
    expect_that(value == 32'h81, $sformatf("TRACE_VALUE2 reads %h", value));
    reg_write(MASK1, 32'hA5C3_0F96);
    reg_read(MASK1, value, hit);
    expect_that(value == 32'hA5C3_0F96, $sformatf("TRACE_MASK1 reads %h", value));
    reg_write(VALUE1, 32'h1E2D_3C4B);
    reg_read(VALUE1, value, hit);
    expect_that(value == 32'h1E2D_3C4B, $sformatf("TRACE_VALUE1 reads %h", value));
    read_status(s);
    reg_write(STATUS, 32'hFFFF_FFFF);
    read_status(value);
    expect_that(value == s, $sformatf("TRACE_STATUS written, %h then %h", s, value));
    reg_read(CONTROL, value, hit);
    expect_that(value == 0 && hit, $sformatf("TRACE_CONTROL reads %h hit %b", value, hit));
    finish_case(name);
  endtask

  // ARM of a running unit starts it again with the settings of that ARM
  task automatic case_rearm_running(input string name, input bit triggered);
    logic [31:0] s, at_count;
    if (triggered) begin
      at_count = count + 32'd300;
      set_count_trigger(0, at_count);
      arm(0);
      wait_count(at_count + 32'd200);
      read_status(s);
      expect_that(s[1:0] == 2'd2, $sformatf("status %s before the second ARM", show(s)));
    end else begin
      set_no_trigger();
      arm(0);
      wait_count(arm_count + 32'd500);
    end
    reg_write(PRETRIGGER, 32'd100);
    reg_write(MASK0, 32'h0);
    arm(0);
    wait_stopped(host_clocks(2300), s);
    expect_that(s[5:4] == CAUSE_COMPLETE && s[2] && held(s) == RING && trigger_index(s) == 100,
                $sformatf("status %s", show(s)));
    read_record(0, RING - 1);
    expect_contiguous(0, RING - 1);
    expect_first_sample(0);
    finish_case(name);
  endtask

  // One command is in flight at a time, the next waits, and a later write
  // replaces the one waiting
  task automatic case_command_queue(input string name);
    logic [31:0] s;
    set_no_trigger();
    arm_allowed = 1'b1;
    reg_write(CONTROL, 32'h1);
    reg_write(CONTROL, 32'h2);
    wait_stopped(400, s);
    expect_that(s[5:4] == CAUSE_STOP && !s[2] && held(s) < 64, $sformatf("ARM then STOP: %s", show(s)));

    // The first ARM must be in flight before the STOP is written, so the
    // acknowledge of the last STOP has to fall first
    repeat (20) @(negedge host_clk);
    arm_allowed = 1'b1;
    reg_write(CONTROL, 32'h1);
    reg_write(CONTROL, 32'h2);
    reg_write(CONTROL, 32'h1);
    hold_status(300, 32'h1, "ARM, STOP and ARM");
    stop_unit();
    wait_stopped(400, s);
    expect_that(s[5:4] == CAUSE_STOP && held(s) > int'(300 * HOST_PERIOD / (2.0 * probed_half)) - 64,
                $sformatf("after the final STOP: %s", show(s)));
    finish_case(name);
  endtask

  // SEQUENCE
  logic [31:0] reset_value [16];
  bit          reset_hit [16];

  initial begin
    logic [31:0] value, s;
    logic        hit;
    bit          ok;

    // Registers read while the host reset is held show their reset values
    #100;
    por_n = 1'b1;
    repeat (8) @(posedge host_clk);
    for (int offset = 0; offset < 16; offset++) begin
      @(negedge host_clk);
      reg_offset = 4'(offset);
      #1;
      reset_value[offset] = reg_read_value;
      reset_hit[offset] = reg_read_hit;
    end

    // Write in the first host clock after the reset ends
    @(negedge host_clk);
    host_rst_n = 1'b1;
    reg_wr     = 1'b1;
    reg_offset = VALUE1;
    reg_wdata  = 32'hDEAD_BEEF;
    @(negedge host_clk);
    reg_wr     = 1'b0;
    reg_offset = STATUS;
    reg_read(VALUE1, value, hit);
    check("first_clock_write", value == 32'hDEAD_BEEF && hit, $sformatf("TRACE_VALUE1 reads %h", value));
    reg_write(VALUE1, 32'h0);

    ok = 1;
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] want;
      bit          want_hit;
      want_hit = offset inside {0, 1, 2, 4, 5, 6, 8, 9, 10};
      want = offset == 2 ? 32'h400 : 32'h0;
      if (reset_hit[offset] != want_hit || (want_hit && reset_value[offset] != want)) begin
        ok = 0;
        $display("  offset %h reads %h hit %b, want %h hit %b", offset, reset_value[offset], reset_hit[offset],
                 want, want_hit);
      end
    end
    check("reset_values", ok);

    // The domain is still in reset from power-on
    repeat (50) @(posedge host_clk);
    read_status(s);
    arm(1);
    hold_status(200, 32'h0, "ARM of an IDLE unit with the domain in reset");
    domain_rst_n = 1'b1;
    hold_status(200, 32'h0, "domain reset ended");
    finish_case("arm_dropped_idle_in_reset");

    case_pre("pre_1024_reset_value", 1024, 0);
    case_pre("pre_0", 0, 1);
    case_pre("pre_1", 1, 1);
    case_pre("pre_400", 400, 1);
    case_pre("pre_2047", 2047, 1);
    case_mask_zero("mask_zero", 300);
    case_mask_zero("mask_zero_pre_0", 0);
    case_pattern("pattern_trigger", 700);
    case_stop_early("stop_before_trigger_500", 500);
    case_stop_early("stop_before_trigger_3000", 3000);
    case_stop_after_trigger("stop_after_trigger");
    case_settings_while_armed("settings_while_armed");
    case_control_nothing("control_without_effect");
    case_rearm_running("rearm_while_armed", 0);
    case_rearm_running("rearm_while_triggered", 1);
    case_command_queue("command_queue");
    case_registers("register_fields");
    case_domain_reset("domain_reset_during_capture");
    case_arm_dropped_in_reset("arm_dropped_domain_in_reset");
    case_pre("rearm_after_domain_reset", 10, 1);
    case_clock_stop("clock_stop_during_capture");
    case_arm_dropped_clock_stopped("arm_dropped_clock_stopped");
    case_clock_return("clock_return_in_reset");
    repeat (100) @(posedge host_clk);
    case_mask_zero("rearm_after_clock_return", 20);
    case_short_stop("clock_stop_too_short_to_declare");
    case_declared_stop("clock_return_without_reset", 3000);
    case_declared_stop("rearm_after_declared_stop", 1000);
    case_mask_zero("rearm_after_second_return", 40);

    check("status_sequence", monitor_errors == 0, $sformatf("%0d monitor errors", monitor_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
