// Unit testbench of the I2C master against an SDI chip target model.
`timescale 1ns / 1ps

module tb_i2c_master;

  localparam logic [11:0] DIVIDER = 12'h400, COMMAND = 12'h401, STATUS = 12'h402;
  localparam logic [11:0] READ_DATA = 12'h403, ERRORS = 12'h404;

  localparam logic [6:0] CHIP = 7'h2D;
  localparam logic [7:0] CHIP_WRITE = {CHIP, 1'b0}, CHIP_READ = {CHIP, 1'b1};

  localparam int START = 1 << 8, WRITE = 1 << 9, READ = 1 << 10, NACK = 1 << 11, STOP = 1 << 12;

  localparam logic [6:0] BUSY = 7'h01, HELD = 7'h02, ACKED = 7'h04, ARBITRATION = 7'h08;
  localparam logic [6:0] BUS_ERROR = 7'h10, REJECTED = 7'h20, RECOVERED = 7'h40;

  localparam int STANDARD = 1, FAST = 2, UNCHECKED = 0;

  localparam int SCL_TIMEOUT = 1 << 20;

  // CLOCK
  real  clock_half = 9.259;
  real  clock_period = 18.518;
  int   divider_standard = 71;
  int   divider_fast = 19;
  logic clk = 1'b0;

  initial begin
    int half_ps;
    if (!$value$plusargs("core_half_ps=%d", half_ps)) half_ps = 9259;
    if (!$value$plusargs("standard=%d", divider_standard)) divider_standard = 71;
    if (!$value$plusargs("fast=%d", divider_fast)) divider_fast = 19;
    clock_half = half_ps / 1000.0;
    clock_period = 2.0 * clock_half;
    forever #(clock_half) clk = ~clk;
  end

  // BUS
  logic rst_n = 1'b0;
  logic reg_wr = 1'b0;
  logic reg_rd = 1'b0;
  logic [11:0] reg_addr = STATUS;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_read_value;
  logic reg_read_hit;
  logic scl_oe, sda_oe, probe_scl, probe_sda;
  logic scl_low, sda_low;
  logic other_scl_low = 1'b0;    // a second master on the bus
  logic other_sda_low = 1'b0;
  logic scl_spike = 1'b0;        // seen by the master alone
  logic sda_spike = 1'b0;
  logic scl, sda, scl_early, sda_early, master_scl, master_sda;

  // The lines rise over the target's rise_ns. The master reads them at
  // 0.3 VDD, the earliest the specification allows, and the target at 0.7.
  i2c_bus_line scl_line (.pulled(scl_oe || scl_low || other_scl_low), .level(scl), .early(scl_early));
  i2c_bus_line sda_line (.pulled(sda_oe || sda_low || other_sda_low), .level(sda), .early(sda_early));

  always @(target.rise_ns) begin
    scl_line.rise_ns = target.rise_ns;
    sda_line.rise_ns = target.rise_ns;
  end

  assign master_scl = scl_early && !scl_spike;
  assign master_sda = sda_early && !sda_spike;

  i2c_master dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (1'b0),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_read_value (reg_read_value),
    .reg_read_hit   (reg_read_hit),
    .scl_oe         (scl_oe),
    .sda_oe         (sda_oe),
    .scl_in         (master_scl),
    .sda_in         (master_sda),
    .probe_scl      (probe_scl),
    .probe_sda      (probe_sda)
  );

  i2c_target #(.ADDRESS(CHIP)) target (
    .scl           (scl),
    .sda           (sda),
    .scl_early     (scl_early),
    .sda_early     (sda_early),
    .master_scl_oe (scl_oe),
    .master_sda_oe (sda_oe),
    .scl_low       (scl_low),
    .sda_low       (sda_low)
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

  // Every case also fails on a bus timing error or an unexpected START or STOP
  int timing_before, figures_before, starts_before, stops_before;

  task automatic begin_case();
    why = "";
    timing_before = target.timing_errors;
    figures_before = figure_errors;
    starts_before = target.starts;
    stops_before  = target.stops;
  endtask

  task automatic finish_case(input string name, input int starts, input int stops);
    expect_that(target.timing_errors == timing_before,
                $sformatf("%0d bus timing errors", target.timing_errors - timing_before));
    expect_that(figure_errors == figures_before, $sformatf("%0d bus figures off", figure_errors - figures_before));
    if (starts >= 0) expect_that(target.starts - starts_before == starts,
                                 $sformatf("%0d STARTs on the bus, want %0d", target.starts - starts_before, starts));
    if (stops >= 0) expect_that(target.stops - stops_before == stops,
                                $sformatf("%0d STOPs on the bus, want %0d", target.stops - stops_before, stops));
    check(name, why == "", why);
    why = "";
  endtask

  // EDGE COUNTS
  int scl_edges = 0, sda_edges = 0, scl_falls = 0;

  always @(scl) scl_edges++;
  always @(sda) sda_edges++;
  always @(negedge scl) scl_falls++;

  // BUS FIGURES
  // Each time in steps of the divider and core clocks, within one clock.
  // The master reads SCL high 7 clocks after it passes 0.3 VDD, through the
  // synchronizer and the spike filter. A released line passes 0.3 VDD vil_ns
  // and 0.7 VDD vih_ns after its release (the target's figures), and each
  // time is offset by where its ends cross.
  localparam int SEEN_HIGH = 7;

  real     step_ns = 0.0;        // zero turns the checks off
  int      figure_errors = 0;
  realtime scl_fell = -1.0, scl_rose = -1.0, sda_moved = -1.0, start_at = -1.0, stop_at = -1.0;
  realtime scl_released = -1.0, sda_released = -1.0;
  real     stop_tail_ns = 0.0;   // rest of the STOP once SDA passes 0.7 VDD, at its own divider
  bit      start_in_high = 1'b0, condition_in_high = 1'b0, bus_busy = 1'b0;
  int      rises_since_start = 0;
  // SCL of a STOP attempt that finds SDA low stays high at least to the
  // read at step 12, and at most to the end of step 14
  bit      recovering = 1'b0;

  function automatic void figure(input string name, input real measured, input int steps, input int clocks,
                                 input real offset_ns = 0.0, input int most_steps = 0);
    real expected, longest;
    if (step_ns == 0.0) return;
    if (most_steps < steps) most_steps = steps;
    expected = steps * step_ns + clocks * clock_period + offset_ns;
    longest = most_steps * step_ns + clocks * clock_period + offset_ns;
    if (measured < expected - clock_period - 0.01 || measured > longest + clock_period + 0.01) begin
      figure_errors++;
      if (figure_errors - figures_before <= 6)
        $display("  bus figure at %0.3f us: %s %0.1f ns, expected %0d%s steps and %0d clocks", $realtime / 1000.0,
                 name, measured, steps, most_steps > steps ? $sformatf(" to %0d", most_steps) : "", clocks);
    end
  endfunction

  always @(negedge scl_oe) scl_released = $realtime;
  always @(negedge sda_oe) sda_released = $realtime;

  always @(posedge scl_early)
    if (scl_fell >= 0.0 && $realtime - scl_released < target.vil_ns + 0.5) begin
      figure("tLOW", $realtime - scl_fell, 5, 0, target.vil_ns);
      if (sda_moved > scl_fell) figure("tSU;DAT", $realtime - sda_moved, 4, 0, target.vil_ns);
    end

  always @(posedge scl) begin
    scl_rose = $realtime;
    start_in_high = 1'b0;
    condition_in_high = 1'b0;
    rises_since_start++;
  end

  // The ninth bit can end a command, which leaves SCL high until the next one
  always @(negedge scl) begin
    if (start_in_high) figure("tHD;STA", $realtime - start_at, 5, 0);
    else if (!condition_in_high && scl_rose >= 0.0 && recovering)
      figure("tHIGH of a STOP attempt", $realtime - scl_rose, 7, SEEN_HIGH, target.vil_ns - target.vih_ns, 10);
    else if (!condition_in_high && scl_rose >= 0.0 && rises_since_start % 9 != 0)
      figure("tHIGH", $realtime - scl_rose, 5, SEEN_HIGH, target.vil_ns - target.vih_ns);
    scl_fell = $realtime;
  end

  always @(sda_oe)
    if (scl === 1'b0 && scl_fell >= 0.0) begin
      figure("tHD;DAT", $realtime - scl_fell, 1, 0);
      sda_moved = $realtime;
    end

  always @(sda)
    if (scl === 1'b1) begin
      condition_in_high = 1'b1;
      if (sda === 1'b0) begin
        if (bus_busy) figure("tSU;STA", $realtime - scl_rose, 5, SEEN_HIGH, target.vil_ns - target.vih_ns);
        else if (stop_at >= 0.0 && step_ns > 0.0 &&
                 $realtime - stop_at < stop_tail_ns + 10 * step_ns - clock_period)
        begin
          figure_errors++;
          $display("  bus figure at %0.3f us: tBUF %0.1f ns, at least 5 steps of the STOP and 10 of the START",
                   $realtime / 1000.0, $realtime - stop_at);
        end
        stop_at = -1.0;
        start_at = $realtime;
        recovering = 1'b0;
        start_in_high = 1'b1;
        bus_busy = 1'b1;
        rises_since_start = 0;
      end else if (bus_busy) begin
        // A STOP that the master made
        if ($realtime - sda_released < target.vih_ns + 0.5) begin
          figure("tSU;STO", sda_released + target.vil_ns - scl_rose, 5, SEEN_HIGH, 2 * target.vil_ns - target.vih_ns);
          stop_at = $realtime;
          stop_tail_ns = 5 * step_ns - target.vih_ns;
        end
        bus_busy = 1'b0;
      end
    end

  // PROBES
  // Each probe is its pin through a two-flop synchronizer, with or without
  // one more flop at the output.
  logic [2:0] scl_seen = '1, sda_seen = '1;
  int         probe_mismatches = 0, probe_changes = 0, settled = 0;
  logic       last_probe_scl = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) settled = 0;
    else if (settled < 4) settled++;
    else begin
      if ((probe_scl !== scl_seen[1] && probe_scl !== scl_seen[2]) ||
          (probe_sda !== sda_seen[1] && probe_sda !== sda_seen[2])) begin
        probe_mismatches++;
        if (probe_mismatches <= 5)
          $display("  probes %b %b at %0.3f us, pins before %b %b", probe_scl, probe_sda, $realtime / 1000.0,
                   scl_seen, sda_seen);
      end
      if (probe_scl !== last_probe_scl) probe_changes++;
    end
    last_probe_scl = probe_scl;
    scl_seen = {scl_seen[1:0], master_scl};
    sda_seen = {sda_seen[1:0], master_sda};
  end

  // REGISTER ACCESS
  // Inputs change on the falling clock edge and outputs are sampled 1 ns
  // after it, so no bench process races the DUT at a rising edge.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_wr    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_wr    = 1'b0;
    reg_addr  = STATUS;
    reg_wdata = '0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output logic hit);
    @(negedge clk);
    reg_rd   = 1'b1;
    reg_addr = address;
    #1;
    data = reg_read_value;
    hit  = reg_read_hit;
    @(negedge clk);
    reg_rd   = 1'b0;
    reg_addr = STATUS;
  endtask

  task automatic read_status(output logic [31:0] s);
    @(negedge clk);
    #1;
    s = reg_read_value;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic hit;
    reg_read(address, value, hit);
  endtask

  int wait_limit = 0;     // core clocks, 0 for the length of one command

  task automatic wait_idle(output logic [31:0] s);
    int limit;
    logic [31:0] divider;
    limit = wait_limit;
    if (limit == 0) begin
      read_register(DIVIDER, divider);
      limit = 256 * int'(divider[11:0]) + 2000 + int'((target.ack_stretch_ns * 4 + target.bit_stretch_ns * 12)
                                                      / clock_period);
    end
    for (int i = 0; i < limit; i++) begin
      read_status(s);
      if (!s[0]) return;
    end
    expect_that(0, $sformatf("still busy after %0d clocks", limit));
  endtask

  task automatic run_command(input int command_bits, input logic [6:0] want, input string what);
    logic [31:0] s;
    reg_write(COMMAND, 32'(command_bits));
    wait_idle(s);
    expect_that(s == 32'(want), $sformatf("%s: status %b, want %b", what, s[6:0], want));
  endtask

  task automatic set_divider(input int divider, input int mode);
    reg_write(DIVIDER, 32'(divider));
    step_ns = divider * clock_period;
    target.set_mode(mode);
  endtask

  task automatic read_errors(output int count);
    logic [31:0] value;
    read_register(ERRORS, value);
    count = int'(value);
  endtask

  // No edge on either line for the given number of steps
  task automatic expect_quiet(input int steps, input int divider, input string what);
    int scl_before, sda_before;
    scl_before = scl_edges;
    sda_before = sda_edges;
    repeat (steps * divider) @(posedge clk);
    expect_that(scl_edges == scl_before && sda_edges == sda_before,
                $sformatf("%s: %0d SCL and %0d SDA edges", what, scl_edges - scl_before, sda_edges - sda_before));
  endtask

  // TRANSFERS
  task automatic write_registers(input logic [7:0] first, input logic [7:0] data [$]);
    run_command(START | WRITE | CHIP_WRITE, HELD | ACKED, "address for write");
    run_command(WRITE | first, HELD | ACKED, "register pointer");
    for (int i = 0; i < data.size(); i++)
      if (i == data.size() - 1) run_command(WRITE | STOP | data[i], ACKED, "last data byte with STOP");
      else                      run_command(WRITE | data[i], HELD | ACKED, "data byte");
  endtask

  task automatic read_registers(input logic [7:0] first, input int count, output logic [7:0] data [$]);
    logic [31:0] value;
    data = {};
    run_command(START | WRITE | CHIP_WRITE, HELD | ACKED, "address for read");
    run_command(WRITE | first, HELD | ACKED, "register pointer for read");
    run_command(START | WRITE | CHIP_READ, HELD | ACKED, "repeated START and read address");
    for (int i = 0; i < count; i++) begin
      if (i == count - 1) run_command(READ | NACK | STOP, 7'h0, "last READ with NACK and STOP");
      else                run_command(READ, HELD, "READ with ACK");
      read_register(READ_DATA, value);
      data.push_back(value[7:0]);
    end
  endtask

  // CASES
  task automatic case_write_read(input string name, input int divider, input int mode, input bit set);
    logic [7:0] data [$], got [$];
    int errors_before, errors_after, acks_before, nacks_before;
    begin_case();
    if (set) set_divider(divider, mode);
    else begin
      step_ns = divider * clock_period;
      target.set_mode(mode);
    end
    read_errors(errors_before);
    data = {8'($urandom), 8'($urandom), 8'($urandom)};
    write_registers(8'h10, data);
    for (int i = 0; i < 3; i++)
      expect_that(target.registers[8'h10 + i] == data[i],
                  $sformatf("register %h holds %h, written %h", 8'h10 + i, target.registers[8'h10 + i], data[i]));
    acks_before = target.master_acks;
    nacks_before = target.master_nacks;
    read_registers(8'h10, 3, got);
    for (int i = 0; i < 3; i++)
      expect_that(got[i] == data[i], $sformatf("byte %0d read %h, want %h", i, got[i], data[i]));
    expect_that(target.master_acks - acks_before == 2 && target.master_nacks - nacks_before == 1,
                $sformatf("%0d ACKs and %0d NACKs from the master", target.master_acks - acks_before,
                          target.master_nacks - nacks_before));
    read_errors(errors_after);
    expect_that(errors_after == errors_before, $sformatf("I2C_ERRORS %0d to %0d", errors_before, errors_after));
    finish_case(name, 3, 2);
  endtask

  task automatic case_nack_address(input string name, input bit with_stop);
    int errors_before, errors_after;
    begin_case();
    read_errors(errors_before);
    if (with_stop) run_command(START | WRITE | STOP | {7'h51, 1'b0}, 7'h0, "unknown address with STOP");
    else begin
      run_command(START | WRITE | {7'h51, 1'b0}, HELD, "unknown address");
      run_command(STOP, 7'h0, "STOP alone");
    end
    read_errors(errors_after);
    expect_that(errors_after == errors_before + 1, $sformatf("I2C_ERRORS %0d to %0d", errors_before, errors_after));
    finish_case(name, 1, 1);
  endtask

  task automatic case_nack_data(input string name);
    int errors_before, errors_after;
    logic [7:0] kept;
    begin_case();
    read_errors(errors_before);
    kept = target.registers[8'h90];
    run_command(START | WRITE | CHIP_WRITE, HELD | ACKED, "address");
    run_command(WRITE | 8'h90, HELD | ACKED, "pointer to a read-only register");
    run_command(WRITE | STOP | 8'h3C, 7'h0, "data byte NACKed, with STOP");
    read_errors(errors_after);
    expect_that(errors_after == errors_before + 1, $sformatf("I2C_ERRORS %0d to %0d", errors_before, errors_after));
    expect_that(target.registers[8'h90] == kept, "read-only register written");
    finish_case(name, 1, 1);
  endtask

  task automatic case_stretch(input string name, input int divider, input int mode);
    logic [7:0] data [$], got [$];
    realtime started;
    begin_case();
    set_divider(divider, mode);
    target.ack_stretch_ns = 7000.0;
    target.bit_stretch_ns = 3.0 * divider * clock_period;
    started = $realtime;
    data = {8'h5E, 8'hA1};
    write_registers(8'h30, data);
    read_registers(8'h30, 2, got);
    for (int i = 0; i < 2; i++)
      expect_that(got[i] == data[i] && target.registers[8'h30 + i] == data[i],
                  $sformatf("byte %0d wrote %h, holds %h, read %h", i, data[i], target.registers[8'h30 + i], got[i]));
    expect_that($realtime - started > 8 * 7000.0, "transfers shorter than the stretches");
    target.ack_stretch_ns = 0.0;
    target.bit_stretch_ns = 0.0;
    finish_case(name, 3, 2);
  endtask

  // A READ of a zero byte is cut by a core reset in the low phase of bit 4,
  // so the target keeps SDA low.
  bit released_at_once;

  task automatic reset_during_read(input int divider);
    int rises;
    target.registers[8'h20] = 8'h00;
    set_divider(divider, FAST);
    run_command(START | WRITE | CHIP_WRITE, HELD | ACKED, "address");
    run_command(WRITE | 8'h20, HELD | ACKED, "pointer");
    run_command(START | WRITE | CHIP_READ, HELD | ACKED, "read address");
    rises = target.scl_rises;
    reg_write(COMMAND, READ | NACK | STOP);
    wait (target.scl_rises == rises + 3);
    @(negedge scl);
    #(divider * clock_period / 2.0 + clock_half / 2.0);
    expect_that(sda === 1'b0 && scl_oe === 1'b1, $sformatf("SDA %b scl_oe %b before the reset", sda, scl_oe));

    // The low phase cut by the reset is not a bit of the master
    step_ns = 0.0;
    target.set_mode(UNCHECKED);
    rst_n = 1'b0;
    #0.1;
    released_at_once = !scl_oe && !sda_oe;
    expect_that(released_at_once, $sformatf("scl_oe %b sda_oe %b just after the reset", scl_oe, sda_oe));
    #5000;
    expect_that(scl === 1'b1 && sda === 1'b0, $sformatf("SCL %b SDA %b during the reset", scl, sda));
  endtask

  // Release the reset and write a START in the first clock after it
  task automatic release_with_command(input int command_bits);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_wr    = 1'b1;
    reg_addr  = COMMAND;
    reg_wdata = 32'(command_bits);
    @(negedge clk);
    reg_wr    = 1'b0;
    reg_addr  = STATUS;
    reg_wdata = '0;
  endtask

  // Address 0 keeps SDA low from the master, so a reset in a low phase
  // finds both enables set.
  task automatic case_reset_releases_lines(input string name);
    begin_case();
    set_divider(divider_fast, FAST);
    reg_write(COMMAND, START | WRITE | 8'h00);
    wait (target.starts == starts_before + 1);
    repeat (3) @(negedge scl);
    #(divider_fast * clock_period / 2.0 + clock_half / 2.0);
    expect_that(scl_oe === 1'b1 && sda_oe === 1'b1, $sformatf("scl_oe %b sda_oe %b before the reset", scl_oe, sda_oe));
    step_ns = 0.0;
    target.set_mode(UNCHECKED);
    rst_n = 1'b0;
    #0.1;
    expect_that(!scl_oe && !sda_oe, $sformatf("scl_oe %b sda_oe %b just after the reset", scl_oe, sda_oe));
    #2000;
    @(negedge clk);
    rst_n = 1'b1;

    // Both lines rose together, which a target may or may not take as a STOP
    target.busy_bus = 1'b0;
    bus_busy = 1'b0;
    set_divider(divider_fast, FAST);
    run_command(START | WRITE | STOP | CHIP_WRITE, ACKED, "transfer after the reset");
    finish_case(name, 2, -1);
  endtask

  // SCL rises and the master's SDA pulls in low phases, counted at the last
  // STOP and START conditions
  int rises_at_stop = 0, rises_at_start = 0;
  int sda_pulls = 0, pulls_at_start = 0;
  always @(posedge sda) if (scl === 1'b1) rises_at_stop = target.scl_rises;
  always @(posedge sda_oe) if (scl === 1'b0) sda_pulls++;
  always @(negedge sda)
    if (scl === 1'b1) begin
      rises_at_start = target.scl_rises;
      pulls_at_start = sda_pulls;
    end

  function automatic string clock_of(input int at, input int from, input string what);
    return at < from ? $sformatf("no %s", what) : $sformatf("%s in SCL clock %0d of the recovery", what, at - from);
  endfunction

  // The figures of the cut phase are off until the first STOP attempt
  // pulls SCL low
  task automatic figures_from_next_fall(input int divider);
    fork
      begin
        @(negedge scl);
        #1;
        step_ns = divider * clock_period;
      end
    join_none
  endtask

  // Counts of SCL clocks and SDA pulls from here, with the bus figures of the
  // attempts checked at divider 91
  task automatic begin_recovery(output int rises, output int pulls);
    rises = target.scl_rises;
    pulls = sda_pulls;
    recovering = 1'b1;
    figures_from_next_fall(91);
  endtask

  // The STOP came in attempt k and the START right after it
  function automatic void expect_stop_in_attempt(input int rises, input int pulls, input int k);
    expect_that(rises_at_stop - rises == k, {clock_of(rises_at_stop, rises, "STOP"), $sformatf(", want %0d", k)});
    expect_that(rises_at_start - rises == k && pulls_at_start - pulls == k,
                rises_at_start < rises ? "no START" :
                $sformatf("%0d SCL clocks and %0d SDA pulls before the START, want %0d attempts",
                          rises_at_start - rises, pulls_at_start - pulls, k));
  endfunction

  // The core reset ends with a START and address write queued: the STOP
  // comes in attempt k, and the START and address follow with the recovered bit
  task automatic recover_after_reset(input int k);
    logic [31:0] s;
    int rises, pulls;
    begin_recovery(rises, pulls);
    release_with_command(START | WRITE | CHIP_WRITE);
    wait_idle(s);
    recovering = 1'b0;
    expect_that(s == 32'(HELD | ACKED | RECOVERED), $sformatf("START after the reset: status %b", s[6:0]));
    expect_stop_in_attempt(rises, pulls, k);
    expect_that(target.written.size() > 0 && target.written[$] == CHIP_WRITE, "address not sent after recovery");
  endtask

  // The target was sending bits 5 to 8 of a zero byte, so four attempts find
  // SDA low and the fifth, its acknowledge bit, is the STOP
  task automatic case_reset_recovery(input string name);
    logic [31:0] value;
    int acks, nacks;
    begin_case();
    reset_during_read(divider_fast);
    target.set_mode(STANDARD);
    acks = target.master_acks;
    nacks = target.master_nacks;
    recover_after_reset(5);
    expect_that(target.master_acks == acks && target.master_nacks == nacks,
                $sformatf("the target took %0d ACKs and %0d NACKs, the STOP must end its byte",
                          target.master_acks - acks, target.master_nacks - nacks));
    read_register(DIVIDER, value);
    expect_that(value == 32'h5B, $sformatf("I2C_DIVIDER %h after the reset", value));
    run_command(WRITE | 8'h21, HELD | ACKED, "pointer after recovery");
    run_command(WRITE | STOP | 8'h5C, ACKED, "data after recovery");
    expect_that(target.registers[8'h21] == 8'h5C, "write after recovery lost");
    read_register(ERRORS, value);
    expect_that(value == 0, $sformatf("I2C_ERRORS %0d", value));
    // START of the read address, recovery STOP and START, final STOP
    finish_case(name, 3, 2);
  endtask

  // A target sending 0xAA is cut by a core reset in the high phase of its
  // second bit, a 0. Its third bit is a 1, so the first attempt is the STOP.
  task automatic case_reset_in_read_byte(input string name);
    logic [31:0] value;
    int rises;
    begin_case();
    set_divider(91, STANDARD);
    target.registers[8'h28] = 8'hAA;
    target.pointer = 8'h28;
    run_command(START | WRITE | CHIP_READ, HELD | ACKED, "read address");
    rises = target.scl_rises;
    reg_write(COMMAND, READ);
    wait (target.scl_rises == rises + 2);
    #(2 * 91 * clock_period);
    expect_that(scl === 1'b1 && sda === 1'b0 && !sda_oe, $sformatf("SCL %b SDA %b sda_oe %b before the reset",
                                                                   scl, sda, sda_oe));
    step_ns = 0.0;
    rst_n = 1'b0;
    #2000;
    expect_that(scl === 1'b1 && sda === 1'b0, $sformatf("SCL %b SDA %b during the reset", scl, sda));
    recover_after_reset(1);
    read_register(ERRORS, value);
    expect_that(value == 0, $sformatf("I2C_ERRORS %0d after the recovery", value));
    run_command(WRITE | 8'h29, HELD | ACKED, "pointer after recovery");
    run_command(WRITE | STOP | 8'h3E, ACKED, "data after recovery");
    expect_that(target.registers[8'h29] == 8'h3E, "write after recovery lost");
    read_register(ERRORS, value);
    expect_that(value == 0, $sformatf("I2C_ERRORS %0d", value));

    // A target left inside its byte would hold SDA for the cases after this one
    if (why != "") begin
      target.forget();
      #2000;
    end
    finish_case(name, 2, 2);
  endtask

  // SDA held low by a target that has lost track of the bus
  task automatic stuck_after_reset();
    reset_during_read(divider_fast);
    target.sda_stuck = 1'b1;
    target.forget();
    target.set_mode(STANDARD);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic case_recovery_stuck(input string name);
    logic [31:0] s, value;
    int rises, falls, pulls;
    begin_case();
    stuck_after_reset();
    begin_recovery(rises, pulls);
    run_command(START | WRITE | CHIP_WRITE, BUS_ERROR, "START with SDA stuck low");
    recovering = 1'b0;
    expect_that(target.scl_rises - rises == 9, $sformatf("%0d STOP attempts, want 9", target.scl_rises - rises));
    expect_that(sda_pulls - pulls == 9, $sformatf("SDA pulled in %0d attempts, want 9", sda_pulls - pulls));
    expect_that(!scl_oe && !sda_oe, "lines not released after the bus error");
    falls = scl_falls;
    repeat (40 * 91) @(posedge clk);
    expect_that(scl_falls == falls, "SCL pulled after the bus error");
    read_register(ERRORS, value);
    expect_that(value == 1, $sformatf("I2C_ERRORS %0d", value));

    // Freed with SCL high, SDA makes a STOP of its own
    step_ns = 0.0;
    target.set_mode(UNCHECKED);
    target.sda_stuck = 1'b0;
    #1000;
    set_divider(divider_fast, FAST);
    run_command(START | WRITE | STOP | CHIP_WRITE, ACKED, "transfer once SDA is free");
    // Two STARTs before the reset, a STOP when SDA is freed, and the last transfer
    finish_case(name, 3, 2);
  endtask

  // SDA is let go in the low phase of attempt k, so that attempt is the STOP.
  // With again set, SDA is pulled once more in the second START before its
  // check, which another device can do only as a START condition.
  task automatic case_recovery_freed(input string name, input int k, input bit again);
    logic [31:0] s, value;
    int rises, pulls;
    begin_case();
    stuck_after_reset();
    begin_recovery(rises, pulls);
    reg_write(COMMAND, START | WRITE | CHIP_WRITE);
    if (k > 1) wait (target.scl_rises == rises + k - 1);
    @(negedge scl);
    #50;
    target.sda_stuck = 1'b0;
    if (again) begin
      do @(posedge sda); while (scl !== 1'b1);
      #(8 * 91 * clock_period);
      step_ns = 0.0;
      target.set_mode(UNCHECKED);
      target.sda_stuck = 1'b1;
    end
    wait_idle(s);
    recovering = 1'b0;
    expect_stop_in_attempt(rises, pulls, k);
    read_register(ERRORS, value);
    if (again) begin
      // The recovered bit may be set or not, since the STOP did succeed
      expect_that((s & ~32'(RECOVERED)) == 32'(BUS_ERROR), $sformatf("status %b with SDA low at the second START",
                                                                    s[6:0]));
      expect_that(target.scl_rises - rises == k, $sformatf("%0d SCL clocks, want %0d", target.scl_rises - rises, k));
      expect_that(!scl_oe && !sda_oe, "lines not released after the bus error");
      expect_that(value == 1, $sformatf("I2C_ERRORS %0d", value));
      target.sda_stuck = 1'b0;
      #1000;
    end else begin
      expect_that(s == 32'(HELD | ACKED | RECOVERED), $sformatf("status %b after %0d attempts", s[6:0], k));
      expect_that(value == 0, $sformatf("I2C_ERRORS %0d", value));
      run_command(STOP, 7'h0, "STOP after recovery");
    end
    set_divider(divider_fast, FAST);
    run_command(START | WRITE | STOP | CHIP_WRITE, ACKED, "transfer once SDA is free");
    // Two STARTs before the reset, the recovery STOP, then the START after it
    // and its STOP, or the other device's pull and its release, and the last
    // transfer
    finish_case(name, 4, 3);
  endtask

  // A second master pulls SDA low for bit 2 of the address, a 1 from us
  task automatic case_arbitration(input string name);
    logic [31:0] s;
    int errors_before, errors_after, rises;
    begin_case();
    set_divider(divider_fast, FAST);
    step_ns = 0.0;
    read_errors(errors_before);
    rises = target.scl_rises;
    fork
      begin
        int falls;
        wait (target.starts == starts_before + 1);
        falls = scl_falls;
        wait (scl_falls == falls + 2);
        #100;
        other_sda_low = 1'b1;
        falls = scl_falls;
        for (int t = 0; t < 500 && scl_falls == falls; t++) #10;
        other_sda_low = 1'b0;
      end
    join_none
    reg_write(COMMAND, START | WRITE | CHIP_WRITE);
    wait_idle(s);
    expect_that(s == 32'(ARBITRATION), $sformatf("status %b", s[6:0]));
    expect_that(!scl_oe && !sda_oe, "lines not released after arbitration was lost");
    repeat (20 * divider_fast) @(posedge clk);
    expect_that(target.scl_rises - rises == 2, $sformatf("%0d SCL pulses, want 2", target.scl_rises - rises));
    read_errors(errors_after);
    expect_that(errors_after == errors_before + 1, $sformatf("I2C_ERRORS %0d to %0d", errors_before, errors_after));
    step_ns = divider_fast * clock_period;
    run_command(START | WRITE | STOP | CHIP_WRITE, ACKED, "transfer after the lost arbitration");
    finish_case(name, 2, 2);
  endtask

  // SECOND MASTER ON SCL
  // The other master pulls SCL low for 1.4 us, after_rise_ns after SCL
  // rises. Ours must pull SCL within the filter delay and then keep it low
  // for its own five steps.
  realtime scl_oe_set = -1.0;
  always @(posedge scl_oe) scl_oe_set = $realtime;

  task automatic pull_scl(input real after_rise_ns, input int divider, input string what);
    realtime pulled;
    real follow, own_low;
    #(after_rise_ns);
    other_scl_low = 1'b1;
    pulled = $realtime;
    #1400;
    other_scl_low = 1'b0;
    @(posedge scl);
    follow = (scl_oe_set - pulled) / clock_period;
    own_low = ($realtime - scl_oe_set - target.vih_ns) / clock_period;
    expect_that(follow > 6.5 && follow < 8.5, $sformatf("%s: SCL pulled %0.1f clocks after the other master", what,
                                                        follow));
    expect_that(own_low > 5 * divider - 0.5 && own_low < 5 * divider + 0.5,
                $sformatf("%s: SCL held %0.1f clocks, want %0d", what, own_low, 5 * divider));
  endtask

  // Bits cut before and after their sample, in the address, the pointer and
  // a byte read, and the hold of the repeated START
  task automatic case_clock_sync(input string name);
    logic [7:0] data [$], got [$];
    begin_case();
    set_divider(divider_fast, FAST);
    step_ns = 0.0;

    // Ideal lines, because with a master that reads a rise at 0.3 VDD no
    // second master can cut a bit before its sample and still leave tHIGH
    target.rise_ns = 0.0;
    target.vil_ns = 0.0;
    target.vih_ns = 0.0;
    fork
      begin
        int rises;
        rises = target.scl_rises;
        wait (target.scl_rises == rises + 4);
        pull_scl(620.0, divider_fast, "address bit 3 before the sample");
        wait (target.scl_rises == rises + 13);
        pull_scl(1500.0, divider_fast, "pointer bit 3 after the sample");
        wait (target.scl_rises == rises + 57);
        pull_scl(620.0, divider_fast, "read bit 2 before the sample");
      end
      begin
        wait (target.starts == starts_before + 3);
        pull_scl(620.0, divider_fast, "repeated START");
      end
    join_none
    data = {8'hC3};
    write_registers(8'h50, data);
    read_registers(8'h50, 1, got);
    expect_that(target.registers[8'h50] == 8'hC3 && got[0] == 8'hC3,
                $sformatf("register holds %h, read %h, want c3", target.registers[8'h50], got[0]));
    finish_case(name, 3, 2);
  endtask

  // SCL pulled by the other master before our START condition, or before
  // our STOP condition, loses the bus without either condition
  task automatic case_scl_taken(input string name, input bit at_stop);
    logic [31:0] s;
    int errors_before, errors_after, rises;
    begin_case();
    set_divider(divider_fast, FAST);
    step_ns = 0.0;
    read_errors(errors_before);
    run_command(START | WRITE | CHIP_WRITE, HELD | ACKED, "address");
    rises = target.scl_rises;
    reg_write(COMMAND, at_stop ? STOP : START | WRITE | CHIP_READ);
    wait (target.scl_rises == rises + 1);
    #700;
    other_scl_low = 1'b1;
    #1400;
    other_scl_low = 1'b0;
    wait_idle(s);
    expect_that(s == 32'(ARBITRATION), $sformatf("status %b", s[6:0]));
    expect_that(!scl_oe && !sda_oe, "lines not released");
    #2000;
    read_errors(errors_after);
    expect_that(errors_after == errors_before + 1, $sformatf("I2C_ERRORS %0d to %0d", errors_before, errors_after));
    run_command(START | WRITE | STOP | CHIP_WRITE, ACKED, "transfer after the lost bus");
    finish_case(name, 2, 1);
  endtask

  // Spikes of 52.5 ns pull each line low every 250 ns at the master's
  // inputs alone, once that line has been high for 150 ns
  bit      spiking = 1'b0;
  realtime scl_high_since = 0.0, sda_high_since = 0.0;

  always @(posedge scl) scl_high_since = $realtime;
  always @(posedge sda) sda_high_since = $realtime;

  always @(posedge spiking)
    while (spiking) begin
      #197.5;
      scl_spike = scl && $realtime - scl_high_since > 150.0;
      sda_spike = sda && $realtime - sda_high_since > 150.0;
      #52.5;
      scl_spike = 1'b0;
      sda_spike = 1'b0;
    end

  task automatic case_spikes(input string name);
    logic [7:0] data [$], got [$];
    begin_case();
    set_divider(divider_fast, FAST);
    spiking = 1'b1;
    data = {8'hFF, 8'h81};
    write_registers(8'h60, data);
    read_registers(8'h60, 2, got);
    spiking = 1'b0;
    for (int i = 0; i < 2; i++)
      expect_that(got[i] == data[i] && target.registers[8'h60 + i] == data[i],
                  $sformatf("byte %0d wrote %h, holds %h, read %h", i, data[i], target.registers[8'h60 + i], got[i]));
    finish_case(name, 3, 2);
  endtask

  task automatic case_reject_busy(input string name);
    logic [31:0] s;
    int errors_before, errors_after, bytes;
    begin_case();
    read_errors(errors_before);
    bytes = target.written.size();

    // Each command written while busy would be accepted on an idle master
    reg_write(COMMAND, START | WRITE | CHIP_WRITE);
    reg_write(COMMAND, START | WRITE | 8'h33);
    read_status(s);
    expect_that(s == 32'(BUSY | REJECTED), $sformatf("status %b after a START while busy", s[6:0]));
    repeat (20 * divider_fast) @(posedge clk);
    reg_write(COMMAND, WRITE | 8'h44);
    read_status(s);
    expect_that(s == 32'(BUSY | HELD | REJECTED), $sformatf("status %b after a WRITE while busy", s[6:0]));
    wait_idle(s);
    expect_that(s == 32'(HELD | ACKED | REJECTED), $sformatf("status %b once the first command ends", s[6:0]));
    expect_that(target.written.size() == bytes + 1 && target.written[$] == CHIP_WRITE,
                $sformatf("%0d bytes reached the target", target.written.size() - bytes));
    read_errors(errors_after);
    expect_that(errors_after == errors_before + 2, $sformatf("I2C_ERRORS %0d to %0d", errors_before, errors_after));
    run_command(STOP, 7'h0, "STOP clears the rejected bit");
    finish_case(name, 1, 1);
  endtask

  task automatic case_reject_rules(input string name);
    logic [31:0] s;
    int errors_before, errors_after;
    int commands [$] = '{START | WRITE | READ | CHIP_WRITE, WRITE | 8'h12, READ, STOP, READ | NACK | STOP};
    begin_case();
    read_errors(errors_before);
    foreach (commands[i]) begin
      reg_write(COMMAND, 32'(commands[i]));
      read_status(s);
      expect_that(s == 32'(REJECTED), $sformatf("command %h: status %b", commands[i], s[6:0]));
      expect_quiet(20, divider_fast, $sformatf("command %h", commands[i]));
    end
    read_errors(errors_after);
    expect_that(errors_after == errors_before + commands.size(),
                $sformatf("I2C_ERRORS %0d to %0d", errors_before, errors_after));

    // With the bus held, both WRITE and READ is still rejected
    run_command(START | WRITE | CHIP_WRITE, HELD | ACKED, "address");
    reg_write(COMMAND, WRITE | READ | 8'h01);
    read_status(s);
    expect_that(s == 32'(HELD | ACKED | REJECTED), $sformatf("WRITE and READ with the bus held: status %b", s[6:0]));
    expect_quiet(20, divider_fast, "WRITE and READ with the bus held");
    run_command(STOP, 7'h0, "STOP");
    read_errors(errors_after);
    expect_that(errors_after == errors_before + commands.size() + 1,
                $sformatf("I2C_ERRORS %0d to %0d", errors_before, errors_after));
    finish_case(name, 1, 1);
  endtask

  task automatic case_no_action(input string name);
    logic [31:0] s;
    int errors_before, errors_after;
    begin_case();
    read_errors(errors_before);
    reg_write(COMMAND, NACK | 8'hFF);
    read_status(s);
    expect_that(!s[0] && !s[5], $sformatf("status %b", s[6:0]));
    expect_quiet(20, divider_fast, "command without START, WRITE, READ or STOP");
    read_errors(errors_after);
    expect_that(errors_after == errors_before, $sformatf("I2C_ERRORS %0d to %0d", errors_before, errors_after));
    finish_case(name, 0, 0);
  endtask

  task automatic case_scl_stuck(input string name);
    logic [31:0] s;
    int errors_before, errors_after, clocks;
    realtime released;
    begin_case();
    set_divider(4, UNCHECKED);
    step_ns = 0.0;
    target.hold_ns = 20.0;
    target.scl_stuck_fall = 3;
    read_errors(errors_before);
    reg_write(COMMAND, START | WRITE | CHIP_WRITE);
    wait (target.stuck_low);
    @(negedge scl_oe);
    released = $realtime;
    wait_limit = SCL_TIMEOUT + 1000;
    wait_idle(s);
    wait_limit = 0;
    clocks = int'(($realtime - released) / clock_period);
    $display("  %s: bus error %0d clocks after SCL was released", name, clocks);
    expect_that(s == 32'(BUS_ERROR), $sformatf("status %b", s[6:0]));
    expect_that(clocks >= SCL_TIMEOUT - 2 && clocks <= SCL_TIMEOUT + 16,
                $sformatf("bus error %0d clocks after the release, want %0d", clocks, SCL_TIMEOUT));
    expect_that(!scl_oe && !sda_oe, "lines not released after the bus error");
    read_errors(errors_after);
    expect_that(errors_after == errors_before + 1, $sformatf("I2C_ERRORS %0d to %0d", errors_before, errors_after));
    target.stuck_low = 1'b0;
    target.scl_stuck_fall = 0;
    target.hold_ns = 150.0;
    #1000;

    // No STOP was sent, but after a bus error the master no longer holds the bus
    target.busy_bus = 1'b0;
    bus_busy = 1'b0;
    set_divider(divider_fast, FAST);
    run_command(START | WRITE | STOP | CHIP_WRITE, ACKED, "transfer after the bus error");
    finish_case(name, 2, 1);
  endtask

  task automatic case_divider_at_accept(input string name);
    logic [31:0] s, value;
    begin_case();
    set_divider(divider_standard, STANDARD);
    reg_write(COMMAND, START | WRITE | CHIP_WRITE);
    repeat (12 * divider_standard) @(posedge clk);
    reg_write(DIVIDER, 32'(divider_fast));
    wait_limit = 160 * divider_standard + 2000;
    wait_idle(s);
    wait_limit = 0;
    expect_that(s == 32'(HELD | ACKED), $sformatf("status %b", s[6:0]));
    read_register(DIVIDER, value);
    expect_that(value == 32'(divider_fast), $sformatf("I2C_DIVIDER reads %0d", value));
    step_ns = divider_fast * clock_period;
    target.set_mode(FAST);
    run_command(WRITE | 8'h40, HELD | ACKED, "pointer at the new divider");
    run_command(WRITE | STOP | 8'h77, ACKED, "data at the new divider");
    expect_that(target.registers[8'h40] == 8'h77, "write lost");
    finish_case(name, 1, 1);
  endtask

  task automatic case_register_fields(input string name);
    logic [31:0] value, s;
    logic hit;
    reg_write(DIVIDER, 32'hFFFF_FFFF);
    reg_read(DIVIDER, value, hit);
    expect_that(value == 32'hFFF, $sformatf("I2C_DIVIDER of all ones reads %h", value));
    read_register(ERRORS, s);
    reg_write(ERRORS, 32'h1234);
    reg_write(STATUS, 32'h7F);
    reg_write(READ_DATA, 32'hA5);
    read_register(ERRORS, value);
    expect_that(value == s, $sformatf("I2C_ERRORS written, %h then %h", s, value));
    read_register(STATUS, value);
    expect_that(value == 0, $sformatf("I2C_STATUS written reads %h", value));
    reg_write(COMMAND, NACK | 8'h5A);
    reg_read(COMMAND, value, hit);
    expect_that(value == 0 && hit, $sformatf("I2C_COMMAND reads %h hit %b", value, hit));
    set_divider(divider_fast, FAST);
    check(name, why == "", why);
    why = "";
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic        hit;
    bit          ok;
    int          addresses [$] = '{'h400, 'h401, 'h402, 'h403, 'h404, 'h3FF, 'h405, 'h000, 'hFFF};
    logic [31:0] want [$] = '{32'h5B, 0, 0, 0, 0, 0, 0, 0, 0};

    for (int i = 0; i < 256; i++) target.registers[i] = 8'(i) ^ 8'hA5;

    // Registers read during the reset show their reset values
    repeat (10) @(posedge clk);
    ok = 1;
    foreach (addresses[i]) begin
      @(negedge clk);
      reg_addr = 12'(addresses[i]);
      #1;
      if (reg_read_value != want[i] || reg_read_hit != (i < 5)) begin
        ok = 0;
        $display("  address %h reads %h hit %b", addresses[i], reg_read_value, reg_read_hit);
      end
    end
    check("reset_values", ok && scl_oe === 1'b0 && sda_oe === 1'b0);

    // Write in the first clock after the reset
    @(negedge clk);
    rst_n     = 1'b1;
    reg_wr    = 1'b1;
    reg_addr  = DIVIDER;
    reg_wdata = 32'(divider_standard);
    @(negedge clk);
    reg_wr    = 1'b0;
    reg_addr  = STATUS;
    reg_read(DIVIDER, value, hit);
    check("first_clock_write", value == 32'(divider_standard), $sformatf("I2C_DIVIDER reads %h", value));
    reg_write(DIVIDER, 32'h5B);

    case_write_read("default_divider", 91, STANDARD, 0);
    case_write_read("standard_mode", divider_standard, STANDARD, 1);
    case_write_read("fast_mode", divider_fast, FAST, 1);
    case_register_fields("register_fields");
    case_nack_address("nack_address_bus_kept", 0);
    case_nack_address("nack_address_with_stop", 1);
    case_nack_data("nack_data_with_stop");
    case_stretch("clock_stretch_standard", divider_standard, STANDARD);
    case_stretch("clock_stretch_fast", divider_fast, FAST);
    set_divider(divider_fast, FAST);
    case_reject_busy("reject_while_busy");
    case_reject_rules("reject_rules");
    case_no_action("command_without_action");
    case_arbitration("arbitration_lost");
    case_clock_sync("clock_synchronization");
    case_scl_taken("scl_taken_before_start", 0);
    case_scl_taken("scl_taken_before_stop", 1);
    case_spikes("spikes_filtered");
    case_divider_at_accept("divider_taken_at_accept");
    case_reset_releases_lines("core_reset_releases_lines");
    case_reset_recovery("core_reset_recovery");
    case_recovery_stuck("recovery_sda_stuck");
    case_recovery_freed("recovery_third_attempt", 3, 0);
    case_recovery_freed("recovery_ninth_attempt", 9, 0);
    case_recovery_freed("recovery_stop_fails", 3, 1);
    case_reset_in_read_byte("core_reset_in_read_byte");
    case_scl_stuck("scl_stuck_bus_error");

    check("probes_follow_pins", probe_mismatches == 0 && probe_changes > 100,
          $sformatf("%0d mismatches, %0d changes", probe_mismatches, probe_changes));
    $display("%0d bus timing errors and %0d bus figures off in all", target.timing_errors, figure_errors);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
