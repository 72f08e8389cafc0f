// I2C target behaving as the register file of an SDI chip, with a bus timing checker.
`timescale 1ns / 1ps

module i2c_target #(
  parameter logic [6:0] ADDRESS = 7'h2D
) (
  input  logic scl,               // the lines read at 0.7 VDD
  input  logic sda,
  input  logic scl_early,         // and at 0.3 VDD
  input  logic sda_early,
  input  logic master_scl_oe,
  input  logic master_sda_oe,
  output logic scl_low,
  output logic sda_low
);

  // REGISTER FILE
  // Registers 0x80 and up are read only, so a data write there is NACKed.
  logic [7:0] registers [256];
  logic [7:0] pointer = '0;

  // BEHAVIOUR
  real hold_ns        = 150.0;   // SDA change after SCL falls
  real ack_stretch_ns = 0.0;     // SCL held low after each ninth bit
  real bit_stretch_ns = 0.0;     // SCL held low after every other fall
  int  scl_stuck_fall = 0;       // SCL held low for good from this fall after a START
  bit  sda_stuck      = 1'b0;

  logic drive_low   = 1'b0;
  logic stretch_low = 1'b0;
  logic stuck_low   = 1'b0;

  assign sda_low = drive_low || sda_stuck;
  assign scl_low = stretch_low || stuck_low;

  // COUNTS
  int         starts = 0;
  int         stops = 0;
  int         scl_rises = 0;
  int         master_acks = 0;
  int         master_nacks = 0;
  logic [7:0] written [$];      // every byte written to the target, ACKed or not

  // PROTOCOL
  typedef enum {IDLE, ADDRESS_BYTE, POINTER_BYTE, WRITE_BYTE, READ_BYTE, IGNORE} state_t;

  state_t     state = IDLE;
  state_t     next_state = IDLE;
  int         bits = 0;
  logic [7:0] shift = '0;
  bit         ack_slot = 1'b0;
  bit         master_ack_slot = 1'b0;
  bit         master_acked = 1'b0;
  int         falls_since_start = 0;

  int      drive_serial = 0;
  realtime t_target_change = -1.0;

  task automatic drive(input bit low);
    int serial;
    drive_serial++;
    serial = drive_serial;
    fork
      begin
        #(hold_ns);
        if (serial == drive_serial && drive_low != low) begin
          t_target_change = $realtime;
          drive_low = low;
        end
      end
    join_none
  endtask

  task automatic release_now();
    drive_serial++;
    if (drive_low) t_target_change = $realtime;
    drive_low = 1'b0;
  endtask

  // Stop taking part in the transfer without moving SDA
  task automatic forget();
    state = IGNORE;
    ack_slot = 1'b0;
    master_ack_slot = 1'b0;
    release_now();
  endtask

  task automatic stretch(input real ns);
    if (ns > 0.0) begin
      stretch_low = 1'b1;
      fork
        begin
          #(ns);
          stretch_low = 1'b0;
        end
      join_none
    end
  endtask

  task automatic load_read_byte();
    shift = registers[pointer];
    pointer++;
    bits = 0;
    drive(!shift[7]);
  endtask

  always @(negedge sda)
    if (scl === 1'b1) begin
      starts++;
      state = ADDRESS_BYTE;
      bits = 0;
      ack_slot = 1'b0;
      master_ack_slot = 1'b0;
      falls_since_start = 0;
      release_now();
    end

  always @(posedge sda)
    if (scl === 1'b1) begin
      stops++;
      state = IDLE;
      ack_slot = 1'b0;
      master_ack_slot = 1'b0;
      release_now();
    end

  always @(posedge scl) begin
    scl_rises++;
    if (master_ack_slot) master_acked = !sda;
    else if (!ack_slot && bits < 8 && state inside {ADDRESS_BYTE, POINTER_BYTE, WRITE_BYTE}) begin
      shift = {shift[6:0], sda};
      bits++;
    end else if (!ack_slot && state == READ_BYTE && bits < 8) bits++;
  end

  always @(negedge scl) begin
    bit stretched;
    stretched = 1'b0;
    falls_since_start++;
    if (scl_stuck_fall != 0 && falls_since_start == scl_stuck_fall) stuck_low = 1'b1;

    if (ack_slot) begin
      ack_slot = 1'b0;
      state = next_state;
      bits = 0;
      if (state == READ_BYTE) load_read_byte();
      else drive(1'b0);
      stretch(ack_stretch_ns);
      stretched = ack_stretch_ns > 0.0;
    end else if (master_ack_slot) begin
      master_ack_slot = 1'b0;
      if (master_acked) begin
        master_acks++;
        load_read_byte();
      end else begin
        master_nacks++;
        state = IGNORE;
        drive(1'b0);
      end
      stretch(ack_stretch_ns);
      stretched = ack_stretch_ns > 0.0;
    end else begin
      case (state)
        ADDRESS_BYTE, POINTER_BYTE, WRITE_BYTE:
          if (bits == 8) begin
            bit ack;
            written.push_back(shift);
            ack = 1'b1;
            case (state)
              ADDRESS_BYTE: begin
                ack = shift[7:1] == ADDRESS;
                next_state = !ack ? IGNORE : shift[0] ? READ_BYTE : POINTER_BYTE;
              end
              POINTER_BYTE: begin
                pointer = shift;
                next_state = WRITE_BYTE;
              end
              default: begin
                ack = pointer < 8'h80;
                if (ack) registers[pointer] = shift;
                pointer++;
                next_state = ack ? WRITE_BYTE : IGNORE;
              end
            endcase
            drive(ack);
            ack_slot = 1'b1;
          end
        READ_BYTE:
          if (bits == 8) begin
            drive(1'b0);
            master_ack_slot = 1'b1;
          end else drive(!shift[7 - bits]);
        default: ;
      endcase
    end
    if (!stretched && bit_stretch_ns > 0.0 && falls_since_start % 2 == 1) stretch(bit_stretch_ns);
  end

  // TIMING LIMITS
  // Minimum and maximum times of the I2C-bus specification, characteristics
  // of the SDA and SCL bus lines, in ns. A mode of 0 checks order only.
  // The bench's lines charge from 0 V with rise_ns, the largest rise time of
  // the mode in the same table, from 0.3 to 0.7 VDD. They pass 0.3 VDD
  // vil_ns and 0.7 VDD vih_ns after a release.
  real t_low_min, t_high_min, t_su_dat_min, t_vd_dat_max, t_hd_sta_min, t_su_sta_min, t_su_sto_min, t_buf_min;
  real rise_ns = 0.0;
  real vil_ns = 0.0;
  real vih_ns = 0.0;

  task automatic set_mode(input int mode);
    case (mode)
      1: begin
        t_low_min = 4700.0; t_high_min = 4000.0; t_su_dat_min = 250.0; t_vd_dat_max = 3450.0;
        t_hd_sta_min = 4000.0; t_su_sta_min = 4700.0; t_su_sto_min = 4000.0; t_buf_min = 4700.0;
        rise_ns = 1000.0;
      end
      2: begin
        t_low_min = 1300.0; t_high_min = 600.0; t_su_dat_min = 100.0; t_vd_dat_max = 900.0;
        t_hd_sta_min = 600.0; t_su_sta_min = 600.0; t_su_sto_min = 600.0; t_buf_min = 1300.0;
        rise_ns = 300.0;
      end
      default: begin
        t_low_min = 0.0; t_high_min = 0.0; t_su_dat_min = 0.0; t_vd_dat_max = 1.0e9;
        t_hd_sta_min = 0.0; t_su_sta_min = 0.0; t_su_sto_min = 0.0; t_buf_min = 0.0;
        rise_ns = 0.0;
      end
    endcase
    vil_ns = 0.42096 * rise_ns;
    vih_ns = 1.42096 * rise_ns;
  endtask

  initial set_mode(0);

  // Quarter-bit checks against the divider: zero turns them off
  real quarter_ns = 0.0;
  real clock_ns = 18.518;

  // TIMING CHECKER
  int      timing_errors = 0;
  bit      show_all = $test$plusargs("show_timing");
  realtime t_scl_fall = -1.0, t_scl_rise = -1.0, t_sda_change = -1.0, t_start = -1.0, t_stop = -1.0;
  realtime t_master_release = -1.0;
  bit      busy_bus = 1'b0;
  bit      start_in_high = 1'b0;
  bit      stop_in_high = 1'b0;
  bit      sda_by_master = 1'b0;
  int      bit_position = 0;

  function automatic void violation(input string message);
    timing_errors++;
    if (timing_errors <= 12 || show_all) $display("  bus timing at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void at_least(input string name, input real measured, input real limit);
    if (measured < limit) violation($sformatf("%s %0.1f ns, limit %0.1f ns", name, measured, limit));
  endfunction

  // Expected n quarters, plus two clocks when the time starts at an SCL rise
  // that the master sees through its synchronizer, within one clock
  function automatic void quarters(input string name, input real measured, input int n, input int sync_clocks);
    real expected;
    if (quarter_ns == 0.0) return;
    expected = n * quarter_ns + sync_clocks * clock_ns;
    if (measured < expected - clock_ns - 0.01 || measured > expected + clock_ns + 0.01)
      violation($sformatf("%s %0.1f ns, expected %0d quarters of %0.1f ns and %0d clocks", name, measured, n,
                          quarter_ns, sync_clocks));
  endfunction

  always @(negedge master_scl_oe) t_master_release = $realtime;

  // Each time is taken between the thresholds that the I2C-bus specification
  // draws for it. tLOW and tSU;DAT end where SCL passes 0.3 VDD, tSU;STO
  // where SDA does, and the others at 0.7 VDD on a rise.
  realtime t_sda_early_rise = -1.0;

  always @(posedge sda_early) t_sda_early_rise = $realtime;

  always @(posedge scl_early) begin
    if (busy_bus && t_scl_fall >= 0.0) begin
      bit stretched_low;
      stretched_low = $realtime - t_master_release > 0.5;
      at_least("tLOW", $realtime - t_scl_fall, t_low_min);
      if (!stretched_low) quarters("tLOW", $realtime - t_scl_fall, 2, 0);
      if (t_sda_change > t_scl_fall) begin
        at_least("tSU;DAT", $realtime - t_sda_change, t_su_dat_min);
        if (sda_by_master && !stretched_low) quarters("tSU;DAT", $realtime - t_sda_change, 1, 0);
      end
    end
  end

  always @(posedge scl) begin
    t_scl_rise = $realtime;
    start_in_high = 1'b0;
    stop_in_high = 1'b0;
    bit_position = bit_position % 9 + 1;
  end

  always @(negedge scl) begin
    if (busy_bus && t_scl_rise >= 0.0) begin
      at_least("tHIGH", $realtime - t_scl_rise, t_high_min);
      if (!start_in_high && !stop_in_high && bit_position < 9)
        quarters($sformatf("tHIGH of bit %0d", bit_position), $realtime - t_scl_rise, 2, 2);
    end
    if (start_in_high) begin
      at_least("tHD;STA", $realtime - t_start, t_hd_sta_min);
      quarters("tHD;STA", $realtime - t_start, 2, 0);
    end
    t_scl_fall = $realtime;
  end

  always @(sda) begin
    if (scl === 1'b1) begin
      if (sda === 1'b0) begin
        if (t_stop >= 0.0 && !busy_bus) at_least("tBUF", $realtime - t_stop, t_buf_min);
        if (t_scl_rise >= 0.0) at_least("tSU;STA", $realtime - t_scl_rise, t_su_sta_min);
        if (busy_bus) quarters("tSU;STA", $realtime - t_scl_rise, 2, 2);
        t_start = $realtime;
        busy_bus = 1'b1;
        start_in_high = 1'b1;
        bit_position = 0;
      end else begin
        if (t_scl_rise >= 0.0) at_least("tSU;STO", t_sda_early_rise - t_scl_rise, t_su_sto_min);
        if (busy_bus) quarters("tSU;STO", t_sda_early_rise - t_scl_rise, 2, 2);
        t_stop = $realtime;
        busy_bus = 1'b0;
        stop_in_high = 1'b1;
      end
    end else if (t_scl_fall >= 0.0) begin
      // The target stamps its own changes, which reach 0.7 VDD at once when
      // it pulls and vih_ns later when it releases, so any other change is
      // the master's
      sda_by_master = !($realtime - t_target_change > (sda === 1'b1 ? vih_ns : 0.0) - 0.001 &&
                        $realtime - t_target_change < (sda === 1'b1 ? vih_ns : 0.0) + 0.001) &&
                      (sda === 1'b1 || master_sda_oe);
      if (sda_by_master && busy_bus) begin
        if ($realtime - t_scl_fall > t_vd_dat_max)
          violation($sformatf("tVD;DAT %0.1f ns, limit %0.1f ns", $realtime - t_scl_fall, t_vd_dat_max));
        quarters("tHD;DAT", $realtime - t_scl_fall, 1, 0);
      end
      t_sda_change = $realtime;
    end
  end

endmodule

// Open-drain bus line with its pull-up.
module i2c_bus_line (
  input  logic pulled,
  output logic level,             // read at 0.7 VDD
  output logic early              // read at 0.3 VDD
);

  // A pulled line falls at once. A released one charges from 0 V with the
  // time constant that gives rise_ns from 0.3 to 0.7 VDD, so it passes
  // 0.3 VDD 0.421 rise_ns and 0.7 VDD 1.421 rise_ns after the release.
  real rise_ns = 0.0;
  int  serial = 0;

  initial begin
    level = 1'b1;
    early = 1'b1;
  end

  always @(pulled) begin
    serial++;
    if (pulled) begin
      level = 1'b0;
      early = 1'b0;
    end else begin
      automatic int mine = serial;
      fork
        begin
          #(0.42096 * rise_ns);
          if (mine == serial) early = 1'b1;
          #(rise_ns);
          if (mine == serial) level = 1'b1;
        end
      join_none
    end
  end

endmodule
