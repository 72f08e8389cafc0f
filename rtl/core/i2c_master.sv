// I2C master stepped in tenths of a bit, with open-drain pins.
module i2c_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // local register bus
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_read_value,
  output logic        reg_read_hit,

  // pins, pulled low while an enable is 1
  output logic        scl_oe,
  output logic        sda_oe,
  input  logic        scl_in,
  input  logic        sda_in,

  output logic        probe_scl,
  output logic        probe_sda
);

  localparam logic [11:0] DIVIDER_RESET = 12'd91;
  localparam logic [11:0] DIVIDER_MIN   = 12'd4;
  localparam logic [2:0]  FILTER_LAST   = 3'd4;

  // PIN SYNCHRONIZERS
  logic scl_synced;
  logic sda_synced;

  vpu_sync #(.WIDTH(2), .STAGES(2)) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({scl_in, sda_in}),
    .q     ({scl_synced, sda_synced})
  );

  assign probe_scl = scl_synced;
  assign probe_sda = sda_synced;

  // SPIKE FILTERS
  // A new level is taken after five equal samples in a row. A spike of 50 ns
  // covers at most four samples at 74.25 MHz and three at 54 MHz, so it is
  // never taken, as fast mode asks.
  logic       scl_high;
  logic       sda_high;
  logic [2:0] scl_run;
  logic [2:0] sda_run;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scl_high <= 1'b0;
      sda_high <= 1'b0;
      scl_run  <= '0;
      sda_run  <= '0;
    end else begin
      if (scl_synced == scl_high) scl_run <= '0;
      else if (scl_run == FILTER_LAST) begin
        scl_high <= scl_synced;
        scl_run  <= '0;
      end else scl_run <= scl_run + 3'd1;

      if (sda_synced == sda_high) sda_run <= '0;
      else if (sda_run == FILTER_LAST) begin
        sda_high <= sda_synced;
        sda_run  <= '0;
      end else sda_run <= sda_run + 3'd1;
    end

  // REGISTERS AND STATUS
  logic [11:0] divider;
  logic [11:0] step_length;      // divider taken with the command
  logic [7:0]  command_byte;
  logic        command_start;
  logic        command_write;
  logic        command_read;
  logic        command_nack;
  logic        command_stop;
  (* keep *) logic i2c_gate_en;  // busy
  logic        busy;
  logic        bus_held;
  logic        ack_received;
  logic        arbitration_lost;
  logic        bus_error;
  logic        rejected;
  logic        recovered;
  logic [7:0]  read_data;
  logic [31:0] errors;

  // sequencer events
  logic event_done;
  logic event_ack;
  logic event_nack;
  logic event_lost;
  logic event_bus_error;
  logic event_recovered;
  logic event_read_bit;
  logic event_hold;
  logic event_release;

  logic event_error;
  logic command_written;
  logic command_active;
  logic command_rejected;
  logic command_accepted;

  assign busy = i2c_gate_en;

  assign command_written  = reg_wr && reg_addr == 12'h401;
  assign command_active   = reg_wdata[8] | reg_wdata[9] | reg_wdata[10] | reg_wdata[12];
  assign command_rejected = command_written && command_active &&
                            (busy || (reg_wdata[9] && reg_wdata[10]) || (!reg_wdata[8] && !bus_held));
  assign command_accepted = command_written && command_active && !command_rejected;
  assign event_error      = event_nack | event_lost | event_bus_error;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      divider          <= DIVIDER_RESET;
      step_length      <= DIVIDER_RESET;
      command_byte     <= '0;
      command_start    <= 1'b0;
      command_write    <= 1'b0;
      command_read     <= 1'b0;
      command_nack     <= 1'b0;
      command_stop     <= 1'b0;
      i2c_gate_en      <= 1'b0;
      bus_held         <= 1'b0;
      ack_received     <= 1'b0;
      arbitration_lost <= 1'b0;
      bus_error        <= 1'b0;
      rejected         <= 1'b0;
      recovered        <= 1'b0;
      read_data        <= '0;
      errors           <= '0;
    end else begin
      if (reg_wr && reg_addr == 12'h400) divider <= reg_wdata[11:0];

      if (command_accepted) begin
        step_length      <= divider < DIVIDER_MIN ? DIVIDER_MIN : divider;
        command_byte     <= reg_wdata[7:0];
        command_start    <= reg_wdata[8];
        command_write    <= reg_wdata[9];
        command_read     <= reg_wdata[10];
        command_nack     <= reg_wdata[11];
        command_stop     <= reg_wdata[12];
        i2c_gate_en      <= 1'b1;
        ack_received     <= 1'b0;
        arbitration_lost <= 1'b0;
        bus_error        <= 1'b0;
        rejected         <= 1'b0;
        recovered        <= 1'b0;
      end else begin
        if (event_done)      i2c_gate_en      <= 1'b0;
        if (event_ack)       ack_received     <= 1'b1;
        if (event_lost)      arbitration_lost <= 1'b1;
        if (event_bus_error) bus_error        <= 1'b1;
        if (event_recovered) recovered        <= 1'b1;
        if (command_rejected) rejected        <= 1'b1;
      end

      if (event_hold)         bus_held <= 1'b1;
      else if (event_release) bus_held <= 1'b0;

      if (event_read_bit) read_data <= {read_data[6:0], sda_high};

      errors <= errors + 32'(command_rejected) + 32'(event_error);
    end

  // READ
  always_comb begin
    reg_read_hit   = 1'b1;
    reg_read_value = '0;
    case (reg_addr)
      12'h400: reg_read_value = {20'b0, divider};
      12'h401: ;
      12'h402: reg_read_value = {25'b0, recovered, rejected, bus_error, arbitration_lost,
                                 ack_received, bus_held, busy};
      12'h403: reg_read_value = {24'b0, read_data};
      12'h404: reg_read_value = errors;
      default: reg_read_hit   = 1'b0;
    endcase
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bus;   // reads have no side effect
  assign unused_bus = ^{reg_rd, reg_wdata[31:13]};
  /* verilator lint_on UNUSEDSIGNAL */

  // CLOCK GATE
  logic gated_clk;
  logic gated_en;

  vpu_clk_gate u_gate (
    .clk     (clk),
    .en      (i2c_gate_en),
    .test_en (test_en),
    .gclk    (gated_clk),
    .gen     (gated_en)
  );

  // SEQUENCER
  // Every stage releases SCL at step 5. A bit ends after step 9, a START or
  // STOP after step 14.
  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_START,
    STAGE_BIT,
    STAGE_STOP
  } stage_t;

  stage_t      stage;
  logic [3:0]  step;
  logic [3:0]  bit_index;        // 8 is the acknowledge bit
  logic        recovering;
  logic        waiting;          // SCL released and not yet read high
  logic [19:0] count;            // step clocks, or clocks spent waiting

  stage_t      next_stage;
  logic [3:0]  next_step;
  logic [3:0]  next_bit_index;
  logic        next_recovering;
  logic        next_scl_oe;
  logic        next_sda_oe;
  logic        enter;

  logic        counting;
  logic [12:0] step_count;
  logic        step_end;
  logic        scl_timeout;
  logic        scl_pulled;
  logic        synchronize;
  logic        abandon;
  logic        last_step;
  logic        sample;

  assign counting    = !waiting || scl_high;
  assign step_count  = waiting ? 13'd0 : {1'b0, count[11:0]};
  assign step_end    = stage != STAGE_IDLE && counting && step_count + 13'd1 >= {1'b0, step_length};
  assign scl_timeout = stage != STAGE_IDLE && waiting && !scl_high && &count;

  // Another master pulls SCL low while ours is released and read high. In a
  // bit or after the START condition, ours follows at once (clock
  // synchronization). Before the START condition or the STOP condition, the
  // bus has gone to the other master.
  assign scl_pulled  = stage != STAGE_IDLE && step >= 4'd5 && !waiting && !scl_high;
  assign synchronize = scl_pulled && (stage == STAGE_BIT || (stage == STAGE_START && step >= 4'd10));
  assign abandon     = scl_pulled && !synchronize && step < 4'd10;
  assign last_step   = synchronize || (step_end && step == (stage == STAGE_BIT ? 4'd9 : 4'd14));

  // A bit samples SDA as step 7 begins, or when SCL is pulled before it
  assign sample       = stage == STAGE_BIT && ((step_end && step == 4'd6) || (synchronize && step < 4'd7));

  always_comb begin
    next_stage       = stage;
    next_step        = step;
    next_bit_index   = bit_index;
    next_recovering  = recovering;
    next_scl_oe      = scl_oe;
    next_sda_oe      = sda_oe;
    enter            = 1'b0;

    event_done      = 1'b0;
    event_ack       = 1'b0;
    event_nack      = 1'b0;
    event_lost      = 1'b0;
    event_bus_error = 1'b0;
    event_recovered = 1'b0;
    event_read_bit  = 1'b0;
    event_hold      = 1'b0;
    event_release   = 1'b0;

    // Step on
    if (stage == STAGE_IDLE) begin
      if (busy) begin
        enter          = 1'b1;
        next_step      = 4'd0;
        next_bit_index = 4'd0;
        if (command_start)                       next_stage = STAGE_START;
        else if (command_write || command_read) next_stage = STAGE_BIT;
        else                                     next_stage = STAGE_STOP;
      end
    end else if (scl_timeout || abandon) begin
      event_bus_error = scl_timeout || recovering;
      event_lost      = abandon && !recovering;
      event_release   = 1'b1;
      event_done      = 1'b1;
      next_stage      = STAGE_IDLE;
      next_scl_oe     = 1'b0;
      next_sda_oe     = 1'b0;
    end else if (last_step) begin
      enter     = 1'b1;
      next_step = 4'd0;
      case (stage)
        STAGE_START: begin
          next_bit_index = 4'd0;
          if (command_write || command_read) next_stage = STAGE_BIT;
          else if (command_stop)             next_stage = STAGE_STOP;
          else begin
            next_stage  = STAGE_IDLE;
            next_scl_oe = 1'b1;
            event_done  = 1'b1;
          end
        end
        STAGE_BIT: begin
          next_bit_index = bit_index + 4'd1;
          if (bit_index == 4'd8) begin
            if (command_stop) next_stage = STAGE_STOP;
            else begin
              next_stage = STAGE_IDLE;
              event_done = 1'b1;
            end
          end
        end
        STAGE_STOP:
          if (recovering) begin
            next_stage      = STAGE_START;
            next_recovering = 1'b0;
            event_recovered = 1'b1;
          end else begin
            next_stage = STAGE_IDLE;
            event_done = 1'b1;
          end
        default: ;
      endcase
    end else if (step_end) begin
      enter     = 1'b1;
      next_step = step + 4'd1;
    end

    // Bit sample
    if (sample) begin
      if (bit_index == 4'd8) begin
        if (command_write) begin
          event_ack  = !sda_high;
          event_nack = sda_high;
        end
      end else if (command_write) begin
        if (!sda_oe && !sda_high) begin
          next_stage    = STAGE_IDLE;
          event_lost    = 1'b1;
          event_release = 1'b1;
          event_done    = 1'b1;
        end
      end else begin
        event_read_bit = 1'b1;
      end
    end

    // Pin actions and checks as a step begins
    if (enter && next_stage != STAGE_IDLE)
      case (next_stage)
        STAGE_START:
          case (next_step)
            4'd0: if (bus_held) next_scl_oe = 1'b1;
            4'd1: next_sda_oe = 1'b0;
            4'd5: next_scl_oe = 1'b0;
            4'd10:
              if (bus_held || sda_high) begin
                next_sda_oe = 1'b1;
                event_hold  = 1'b1;
              end else if (recovered) begin
                next_stage      = STAGE_IDLE;
                event_bus_error = 1'b1;
                event_done      = 1'b1;
              end else begin
                next_stage      = STAGE_STOP;
                next_step       = 4'd0;
                next_bit_index  = 4'd0;
                next_recovering = 1'b1;
                next_scl_oe     = 1'b1;
              end
            default: ;
          endcase
        STAGE_BIT:
          case (next_step)
            4'd0: next_scl_oe = 1'b1;
            4'd1:
              if (bit_index == 4'd8)      next_sda_oe = command_read && !command_nack;
              else if (command_write)     next_sda_oe = !command_byte[3'd7 - bit_index[2:0]];
              else                        next_sda_oe = 1'b0;
            4'd5: next_scl_oe = 1'b0;
            default: ;
          endcase
        STAGE_STOP:
          case (next_step)
            4'd0: next_scl_oe = 1'b1;
            4'd1: next_sda_oe = 1'b1;
            4'd5: next_scl_oe = 1'b0;
            4'd10: begin
              next_sda_oe   = 1'b0;
              event_release = 1'b1;
            end
            // A recovery attempt that finds SDA still held starts the next
            // one at once. A STOP sent only once SDA reads high would give a
            // target inside its byte one more falling edge to pull SDA low.
            4'd12:
              if (!sda_high && recovering && bit_index != 4'd8) begin
                next_step      = 4'd0;
                next_bit_index = bit_index + 4'd1;
                next_scl_oe    = 1'b1;
              end else if (!sda_high) begin
                next_stage      = STAGE_IDLE;
                event_lost      = !recovering;
                event_bus_error = recovering;
                event_done      = 1'b1;
              end
            default: ;
          endcase
        default: ;
      endcase

    if (next_stage == STAGE_IDLE) next_recovering = 1'b0;
  end

  // The gate enable is the busy flop, so the sequencer is clocked from the
  // edge after a command is accepted to the edge that finishes it. The pin
  // enables take the core reset asynchronously, which releases both lines
  // while the gate is closed.
  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      stage       <= STAGE_IDLE;
      step        <= '0;
      bit_index   <= '0;
      recovering  <= 1'b0;
      waiting     <= 1'b0;
      count       <= '0;
      scl_oe      <= 1'b0;
      sda_oe      <= 1'b0;
    end else if (gated_en) begin
      stage       <= next_stage;
      step        <= next_step;
      bit_index   <= next_bit_index;
      recovering  <= next_recovering;
      scl_oe      <= next_scl_oe;
      sda_oe      <= next_sda_oe;

      if (enter) begin
        waiting <= next_step == 4'd5;
        count   <= '0;
      end else if (waiting && scl_high) begin
        waiting <= 1'b0;
        count   <= 20'd1;
      end else if (stage != STAGE_IDLE) begin
        count   <= count + 20'd1;
      end
    end

endmodule
