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
  output logic        ev_fw_dropped
);

  localparam int WORDS       = H_ACTIVE / 2;
  localparam int LINE_STRIDE = 1 << $clog2(WORDS);
  localparam int SLOT_WORDS  = V_ACTIVE * LINE_STRIDE;
  localparam int WORD_BITS   = $clog2(WORDS + 1);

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
  state_t               state;
  logic                 have_slot;
  logic [2:0]           slot;
  logic [23:0]          slot_base;
  logic                 abandon;        // flush ends the field without DONE
  logic                 closed_seen;    // capture FIFO closed since the last field began
  logic                 field_restart;
  logic [15:0]          field_seq;
  logic                 field_parity;
  logic                 field_progressive;
  logic                 field_ok;

  // BURST STATE
  logic [11:0]          line;
  logic [23:0]          line_base;
  logic [WORD_BITS-1:0] burst_offset;
  logic [8:0]           burst_count;
  logic [8:0]           burst_len;
  logic [7:0]           outstanding;    // bursts accepted and not yet acknowledged

  // MESSAGES
  logic                 need_pending;
  logic                 done_pending;
  logic [31:0]          done_message;

  // CAPTURE WORD AT THE HEAD
  logic       head_valid;
  logic [1:0] head_tag;

  assign head_valid = !rd_empty && r_open;
  assign head_tag   = rd_data[33:32];

  logic field_begins;
  assign field_begins = (state == ST_IDLE) && head_valid && (head_tag == TAG_START) && have_slot && !done_pending;

  // Burst length runs to the next 256-word block of the line
  always_comb begin
    if (32'(WORDS) - 32'(burst_offset) > 32'd256) burst_len = 9'd256;
    else                                          burst_len = 9'(WORDS - 32'(burst_offset));
  end

  // WRITE DATA
  // A word that completes a burst also loads the command, so it waits while
  // the command register is still full.
  logic push_field, push_pad, push_allowed, push, burst_last, line_last;

  assign burst_last   = (burst_count + 9'd1 == burst_len);
  assign line_last    = burst_last && (32'(burst_offset) + 32'(burst_len) == 32'(WORDS));
  assign push_allowed = port_open && !(burst_last && cmd_valid);
  assign push_field   = (state == ST_FIELD) && head_valid && (head_tag == TAG_PIXEL) && (line != LINES_MAX);
  assign push_pad     = (state == ST_FLUSH) && (burst_count != '0);

  assign wr_valid = (push_field || push_pad) && push_allowed;
  assign wr_data  = push_pad ? BLACK_PAIR : rd_data[31:0];
  assign push     = wr_valid && wr_ready;

  // CAPTURE FIFO POP
  always_comb begin
    rd_en = 1'b0;
    if (head_valid) begin
      case (state)
        ST_IDLE:  rd_en = 1'b1;
        ST_FIELD: begin
          if (head_tag == TAG_PIXEL) rd_en = (line == LINES_MAX) || push;
          else if (head_tag != TAG_START) rd_en = 1'b1;
        end
        default:  rd_en = 1'b0;
      endcase
    end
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
      line              <= '0;
      line_base         <= '0;
      burst_offset      <= '0;
      burst_count       <= '0;
      outstanding       <= '0;
      cmd_valid         <= 1'b0;
      cmd_addr          <= '0;
      cmd_len           <= '0;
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
      if (cmd_valid && cmd_ready) cmd_valid <= 1'b0;
      case ({cmd_valid && cmd_ready, wr_ack})
        2'b10:   outstanding <= outstanding + 8'd1;
        2'b01:   outstanding <= outstanding - 8'd1;
        default: ;
      endcase

      // Burst and line progress
      if (push) begin
        if (burst_last) begin
          cmd_valid   <= 1'b1;
          cmd_addr    <= line_base + 24'(burst_offset);
          cmd_len     <= burst_len;
          burst_count <= '0;
          if (line_last) begin
            burst_offset <= '0;
            line         <= line + 12'd1;
            line_base    <= line_base + 24'(LINE_STRIDE);
          end else begin
            burst_offset <= burst_offset + WORD_BITS'(burst_len);
          end
        end else begin
          burst_count <= burst_count + 9'd1;
        end
      end

      // FIELD SEQUENCE
      case (state)
        ST_IDLE: begin
          if (head_valid && head_tag == TAG_START) begin
            if (field_begins) begin
              state             <= ST_FIELD;
              field_seq         <= rd_data[31:16];
              field_parity      <= rd_data[0];
              field_ok          <= 1'b1;
              field_restart     <= closed_seen;
              closed_seen       <= r_far_reset;
              line              <= '0;
              line_base         <= slot_base;
              burst_offset      <= '0;
              burst_count       <= '0;
            end else begin
              ev_fw_dropped <= 1'b1;
            end
          end
        end

        ST_FIELD: begin
          if (!r_open) begin
            abandon <= 1'b1;
            state   <= ST_FLUSH;
          end else if (head_valid) begin
            case (head_tag)
              TAG_PIXEL: if (line == LINES_MAX) field_ok <= 1'b0;
              // A START before END means the END was lost. The field is
              // abandoned and the next one reuses the slot.
              TAG_START: begin
                abandon <= 1'b1;
                state   <= ST_FLUSH;
              end
              TAG_END: begin
                abandon           <= 1'b0;
                state             <= ST_FLUSH;
                field_progressive <= rd_data[1];
                if (rd_data[0] || (rd_data[31:20] != line) || (burst_offset != '0) || (burst_count != '0))
                  field_ok <= 1'b0;
              end
              default: field_ok <= 1'b0;
            endcase
          end
        end

        ST_FLUSH: begin
          if (burst_count == '0) begin
            if (abandon) begin
              state <= ST_IDLE;
              if (field_restart) closed_seen <= 1'b1;
            end else begin
              state <= ST_DRAIN;
            end
          end
        end

        ST_DRAIN: begin
          if (!cmd_valid && outstanding == '0) begin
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
        burst_count <= '0;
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
`endif

endmodule
