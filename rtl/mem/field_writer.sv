// Field writer that drains the capture FIFO into its field ring slot on channel A.
module field_writer #(
  parameter int H_ACTIVE = 1920,
  parameter int V_ACTIVE = 1080
) (
  input  logic        clk,
  input  logic        rst_n,

  // Capture FIFO, read side
  output logic        rd_en,
  input  logic [33:0] rd_data,
  input  logic        rd_empty,
  input  logic        r_open,
  input  logic        r_far_reset,

  // Channel A port 0, client side
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [23:0] cmd_addr,
  output logic [8:0]  cmd_len,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [31:0] wr_data,
  input  logic        port_open,
  input  logic        far_reset,
  input  logic        wr_ack,

  // Ring messages to the manager
  output logic        msg_out_wr_en,
  output logic [31:0] msg_out_wr_data,
  input  logic        msg_out_wr_full,
  input  logic        msg_out_w_open,
  input  logic        msg_out_w_far_reset,

  // Ring messages from the manager
  output logic        msg_in_rd_en,
  input  logic [31:0] msg_in_rd_data,
  input  logic        msg_in_rd_empty,
  input  logic        msg_in_r_open,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        msg_in_r_far_reset,  // a lost GRANT is recovered through the NEED sent on the other port's reopen
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        ev_fw_fields,
  output logic        ev_fw_dropped,

  output logic [2:0]  probe_slot,
  output logic        probe_have_slot
);

  localparam int WORDS       = H_ACTIVE / 2;
  localparam int LINE_STRIDE = 1 << $clog2(WORDS);
  localparam int SLOT_WORDS  = V_ACTIVE * LINE_STRIDE;

  // Bursts of a line: full blocks of 256 words, then the rest
  localparam int BLOCKS     = (WORDS + 255) / 256;
  localparam int BLOCK_BITS = BLOCKS > 1 ? $clog2(BLOCKS) : 1;
  localparam int LAST_LEN   = WORDS - 256 * (BLOCKS - 1);
  localparam int FIRST_LEN  = BLOCKS > 1 ? 256 : LAST_LEN;

  localparam logic [11:0]          LINES_MAX  = 12'(V_ACTIVE);
  localparam logic [31:0]          BLACK_PAIR = 32'h1080_1080;

  localparam logic [1:0] TAG_PIXEL = 2'b00;
  localparam logic [1:0] TAG_START = 2'b01;
  localparam logic [1:0] TAG_END   = 2'b10;

  localparam logic [3:0] MSG_NEED  = 4'h1;
  localparam logic [3:0] MSG_DONE  = 4'h2;
  localparam logic [3:0] MSG_GRANT = 4'h3;

  // Slot bases come from a table of constants, so no multiplier is inferred
  function automatic logic [23:0] slot_base_of(input logic [2:0] index);
    slot_base_of = '0;
    for (int i = 0; i < 8; i++)
      if (index == 3'(i)) slot_base_of = 24'(i * SLOT_WORDS);
  endfunction

  typedef enum logic [1:0] {
    ST_IDLE,    // discard words until a START
    ST_FIELD,   // write lines of the field
    ST_FLUSH,   // pad out a partial burst
    ST_DRAIN    // wait for every burst to be acknowledged
  } state_t;

  // SLOT AND FIELD STATE
  state_t                state;
  logic                  have_slot;
  logic [2:0]            slot;
  logic [23:0]           slot_base;
  logic                  abandon;        // flush ends the field without DONE
  logic                  closed_seen;    // capture FIFO closed since the last field began
  logic                  field_restart;
  logic [15:0]           field_seq;
  logic                  field_parity;
  logic                  field_progressive;
  logic                  field_ok;

  // BURST STATE
  // Everything the push decision needs is held in flops and prepared one
  // clock ahead, so no adder lies between these flops and the FIFO pops.
  logic [11:0]           line;
  logic                  line_last;      // line == LINES_MAX - 1
  logic                  lines_full;     // every line of the slot written
  logic [23:0]           line_base;
  logic [23:0]           burst_addr;     // first word of the current burst
  logic [BLOCK_BITS-1:0] burst_block;    // 256-word block of the line
  logic                  block_last;     // burst_block is the last block of the line
  logic [8:0]            burst_len;
  logic [8:0]            burst_left;     // words of the current burst not yet pushed
  logic                  burst_open;     // a word of the current burst pushed
  logic                  burst_last;     // burst_left == 1
  logic                  burst_done;     // a burst ended in the previous clock
  logic [7:0]            outstanding;    // bursts accepted and not yet acknowledged
  logic                  all_acked;      // outstanding == 0

  // MESSAGES
  logic                  need_pending;
  logic                  done_pending;
  logic [31:0]           done_message;

  // CAPTURE WORD STAGE
  // The capture FIFO reads straight out of block RAM, whose output is late in
  // the clock, so every word first lands in a flop with no logic in front.
  // From there it moves into a head and a spare register. The pop depends
  // only on flops and the FIFO's own empty flag, and all three registers are
  // emptied with the FIFO when it closes.
  // The head word is used without r_open, which is slow, so it may still be
  // taken in the clock in which the FIFO closes. That word was captured
  // before the closure, and the FIFO closes for several clocks, so the
  // closure is still seen by closed_seen and the field state.
  logic                  land_valid;
  logic [33:0]           land;
  logic                  word_loaded;
  logic [33:0]           word;
  logic                  word_pixel;     // a pixel word is loaded
  logic                  word_start;     // a START word is loaded
  logic                  spare_valid;
  logic [33:0]           spare;
  logic [33:0]           word_next;
  logic                  word_next_valid;
  logic [1:0]            word_tag;
  logic                  word_moves;
  logic                  take;

  assign rd_en      = !rd_empty && r_open && !(land_valid && spare_valid);
  assign word_moves = land_valid && !spare_valid;
  assign word_tag   = word[33:32];

  assign word_next       = spare_valid ? spare : land;
  assign word_next_valid = spare_valid || word_moves;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      land_valid  <= 1'b0;
      word_loaded <= 1'b0;
      word_pixel  <= 1'b0;
      word_start  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!r_open) begin
      land_valid  <= 1'b0;
      word_loaded <= 1'b0;
      word_pixel  <= 1'b0;
      word_start  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      land_valid <= rd_en || (land_valid && spare_valid);
      if (!word_loaded || take) begin
        word_loaded <= word_next_valid;
        word_pixel  <= word_next_valid && word_next[33:32] == TAG_PIXEL;
        word_start  <= word_next_valid && word_next[33:32] == TAG_START;
        spare_valid <= 1'b0;
      end else if (word_moves) begin
        spare_valid <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (rd_en)                land <= rd_data;
    if (!word_loaded || take) word <= word_next;
    if (!spare_valid)         spare <= land;
  end

  logic field_begins;
  assign field_begins = (state == ST_IDLE) && word_start && have_slot && !done_pending;

  // WRITE DATA
  // A word that completes a burst also loads the command, so it waits while
  // the command register is still full.
  logic        push_field, push_pad, push_allowed, push;
  logic [1:0]  out_loaded;     // head and spare of the write data stage
  logic [31:0] out_spare;
  logic        out_take;
  logic [31:0] push_data;

  assign push_allowed = port_open && !(burst_last && cmd_valid) && !out_loaded[1];
  assign push_field   = (state == ST_FIELD) && word_pixel && !lines_full;
  assign push_pad     = (state == ST_FLUSH) && burst_open;
  assign push         = (push_field || push_pad) && push_allowed;
  assign push_data    = push_pad ? BLACK_PAIR : word[31:0];

  // WRITE DATA STAGE
  // Words leave through a head and a spare register, so the bridge's ready
  // reaches only this stage and never the burst logic or the capture pops.
  // The bridge drops its queued words on a far reset, and so does the stage.
  assign wr_valid = out_loaded[0];
  assign out_take = out_loaded[0] && wr_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_loaded <= '0;
    else if (far_reset)
      out_loaded <= '0;
    else if (!out_loaded[0] || out_take)
      out_loaded <= {1'b0, out_loaded[1] || push};
    else if (push)
      out_loaded[1] <= 1'b1;

  always_ff @(posedge clk) begin
    if (!out_loaded[0] || out_take) wr_data <= out_loaded[1] ? out_spare : push_data;
    if (!out_loaded[1])             out_spare <= push_data;
  end

  // WORD STAGE POP
  // Written against push_allowed rather than push to keep it two levels deep
  always_comb begin
    take = 1'b0;
    if (word_loaded) begin
      case (state)
        ST_IDLE:  take = 1'b1;
        ST_FIELD: take = word_pixel ? lines_full || push_allowed : !word_start && !burst_done;
        default:  take = 1'b0;
      endcase
    end
  end

  // BURST AND LINE PROGRESS
  // These registers are unused in ST_IDLE, so they take their start values
  // on every idle clock rather than at the field start. A burst end moves
  // them one clock later (burst_done), which keeps push off their enables.
  // They are stale in that clock and nothing reads them there: the counter
  // below already holds the next burst, no burst can end while cmd_valid
  // holds the last one, and an END word waits a clock before its check.
  logic                  burst_end;
  logic                  next_block_last;
  logic [8:0]            next_len;
  logic [8:0]            len_after;      // length of the burst after this one

  assign burst_end       = push && burst_last;
  assign next_block_last = 32'(burst_block) + 32'd1 == 32'(BLOCKS - 1);
  assign next_len        = next_block_last ? 9'(LAST_LEN) : 9'd256;
  assign len_after       = block_last ? 9'(FIRST_LEN) : next_len;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) burst_done <= 1'b0;
    else        burst_done <= burst_end;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      line        <= '0;
      line_last   <= LINES_MAX == 12'd1;
      line_base   <= '0;
      burst_addr  <= '0;
      burst_block <= '0;
      block_last  <= BLOCKS == 1;
      burst_len   <= 9'(FIRST_LEN);
    end else if (state == ST_IDLE) begin
      line        <= '0;
      line_last   <= LINES_MAX == 12'd1;
      line_base   <= slot_base;
      burst_addr  <= slot_base;
      burst_block <= '0;
      block_last  <= BLOCKS == 1;
      burst_len   <= 9'(FIRST_LEN);
    end else if (burst_done) begin
      if (block_last) begin
        line        <= line + 12'd1;
        line_last   <= line + 12'd2 == LINES_MAX;
        line_base   <= line_base + 24'(LINE_STRIDE);
        burst_addr  <= line_base + 24'(LINE_STRIDE);
        burst_block <= '0;
        block_last  <= BLOCKS == 1;
        burst_len   <= 9'(FIRST_LEN);
      end else begin
        burst_addr  <= burst_addr + 24'd256;
        burst_block <= burst_block + 1'b1;
        block_last  <= next_block_last;
        burst_len   <= next_len;
      end
    end

  // lines_full gates the next push, so it follows the burst end at once
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lines_full <= 1'b0;
    else if (state == ST_IDLE)
      lines_full <= 1'b0;
    else if (burst_end && block_last && line_last)
      lines_full <= 1'b1;

  // A far reset always leads to ST_IDLE, which starts the burst again
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      burst_left <= 9'(FIRST_LEN);
      burst_open <= 1'b0;
      burst_last <= FIRST_LEN == 1;
    end else if (far_reset || state == ST_IDLE) begin
      burst_left <= 9'(FIRST_LEN);
      burst_open <= 1'b0;
      burst_last <= FIRST_LEN == 1;
    end else if (push) begin
      if (burst_last) begin
        burst_left <= len_after;
        burst_open <= 1'b0;
        burst_last <= len_after == 9'd1;
      end else begin
        burst_left <= burst_left - 9'd1;
        burst_open <= 1'b1;
        burst_last <= burst_left == 9'd2;
      end
    end

  // The command copies the burst while its last word waits, and a burst end
  // needs cmd_valid low, so the copy of the ending clock is the one sent.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cmd_addr <= '0;
      cmd_len  <= '0;
    end else if (burst_last && !cmd_valid) begin
      cmd_addr <= burst_addr;
      cmd_len  <= burst_len;
    end

  // MESSAGE PORTS
  assign msg_in_rd_en    = !msg_in_rd_empty && msg_in_r_open;
  assign msg_out_wr_en   = msg_out_w_open && !msg_out_wr_full && (done_pending || need_pending);
  assign msg_out_wr_data = done_pending ? done_message : {MSG_NEED, 28'b0};

  logic need_sent;
  assign need_sent = msg_out_wr_en && !done_pending;

  assign cmd_write = 1'b1;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state             <= ST_IDLE;
      have_slot         <= 1'b0;
      slot              <= '0;
      slot_base         <= '0;
      abandon           <= 1'b0;
      closed_seen       <= 1'b1;
      field_restart     <= 1'b0;
      field_seq         <= '0;
      field_parity      <= 1'b0;
      field_progressive <= 1'b0;
      field_ok          <= 1'b0;
      outstanding       <= '0;
      all_acked         <= 1'b1;
      cmd_valid         <= 1'b0;
      need_pending      <= 1'b1;
      done_pending      <= 1'b0;
      done_message      <= '0;
      ev_fw_fields      <= 1'b0;
      ev_fw_dropped     <= 1'b0;
    end else begin
      ev_fw_fields  <= 1'b0;
      ev_fw_dropped <= 1'b0;

      if (!r_open || r_far_reset) closed_seen <= 1'b1;

      // Command handshake and acknowledges
      if (burst_end) cmd_valid <= 1'b1;
      if (cmd_valid && cmd_ready) cmd_valid <= 1'b0;
      case ({cmd_valid && cmd_ready, wr_ack})
        2'b10: begin
          outstanding <= outstanding + 8'd1;
          all_acked   <= 1'b0;
        end
        2'b01: begin
          outstanding <= outstanding - 8'd1;
          all_acked   <= outstanding == 8'd1;
        end
        default: ;
      endcase

      // FIELD SEQUENCE
      case (state)
        ST_IDLE: begin
          if (word_start) begin
            if (field_begins) begin
              state             <= ST_FIELD;
              field_seq         <= word[31:16];
              field_parity      <= word[0];
              field_ok          <= 1'b1;
              field_restart     <= closed_seen;
              closed_seen       <= r_far_reset;
            end else begin
              ev_fw_dropped <= 1'b1;
            end
          end
        end

        ST_FIELD: begin
          if (!r_open) begin
            abandon <= 1'b1;
            state   <= ST_FLUSH;
          end else if (word_loaded && (word_pixel || !burst_done)) begin
            case (word_tag)
              TAG_PIXEL: if (lines_full) field_ok <= 1'b0;
              // A START before END means the END was lost. The field is
              // abandoned and the next one reuses the slot.
              TAG_START: begin
                abandon <= 1'b1;
                state   <= ST_FLUSH;
              end
              TAG_END: begin
                abandon           <= 1'b0;
                state             <= ST_FLUSH;
                field_progressive <= word[1];
                if (word[0] || (word[31:20] != line) || (burst_block != '0) || burst_open)
                  field_ok <= 1'b0;
              end
              default: field_ok <= 1'b0;
            endcase
          end
        end

        ST_FLUSH: begin
          if (!burst_open) begin
            if (abandon) begin
              state <= ST_IDLE;
              if (field_restart) closed_seen <= 1'b1;
            end else begin
              state <= ST_DRAIN;
            end
          end
        end

        ST_DRAIN: begin
          if (!cmd_valid && all_acked) begin
            state        <= ST_IDLE;
            have_slot    <= 1'b0;
            done_pending <= 1'b1;
            done_message <= {MSG_DONE, field_restart, field_ok, field_progressive, field_parity,
                             field_seq, 5'b0, slot};
          end
        end

        default: state <= ST_IDLE;
      endcase

      // Port reset: the bridge has dropped its queued words and commands
      if (far_reset) begin
        cmd_valid   <= 1'b0;
        outstanding <= '0;
        all_acked   <= 1'b1;
        if (state != ST_IDLE) begin
          state       <= ST_IDLE;
          closed_seen <= 1'b1;
        end
      end

      // Ring messages out
      // The NEED owed after reset and after a far reset is one flag. The far
      // reset pulses in the first open clock, when a pending NEED already goes out.
      if (msg_out_wr_en) begin
        if (done_pending) begin
          done_pending <= 1'b0;
          ev_fw_fields <= 1'b1;
        end else begin
          need_pending <= 1'b0;
        end
      end
      if (msg_out_w_far_reset && !have_slot && !done_pending && !need_sent) need_pending <= 1'b1;

      // Grants are taken only between fields
      if (msg_in_rd_en && msg_in_rd_data[31:3] == {MSG_GRANT, 25'b0} && state == ST_IDLE && !field_begins) begin
        have_slot <= 1'b1;
        slot      <= msg_in_rd_data[2:0];
        slot_base <= slot_base_of(msg_in_rd_data[2:0]);
      end
    end

  // CHECKS
`ifdef VPU_SIM
  always @(posedge clk)
    if (msg_in_rd_en && msg_in_rd_data[31:28] == MSG_GRANT)
      assert (!have_slot && !done_pending && state == ST_IDLE)
        else $error("field_writer: GRANT %0d while slot %0d is held", msg_in_rd_data[2:0], slot);

  always @(posedge clk)
    if (rst_n && burst_done)
      assert (!burst_end) else $error("field_writer: burst ended in the clock after a burst end");
`endif

  assign probe_slot      = slot;
  assign probe_have_slot = have_slot;

endmodule
