// BT.1120 receiver front end that frames fields into capture FIFO words.
module capture_rx #(
  parameter int H_ACTIVE = 1920,
  parameter int V_ACTIVE = 1080,
  parameter int LINE_60  = 2200,   // clocks from EAV to EAV of each family
  parameter int LINE_50  = 2640
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic [19:0] vin_data,

  output logic        fifo_wr_en,
  output logic [33:0] fifo_wr_data,
  input  logic        fifo_full,
  input  logic        fifo_open,

  output logic        presence_toggle,

  output logic        locked,
  output logic        last_parity,
  output logic        last_progressive,
  output logic        ev_fields,
  output logic        ev_trs_errors,
  output logic        ev_line_errors,
  output logic        ev_field_errors,
  output logic        ev_overflows,
  output logic [11:0] line_length,    // last line, EAV to EAV, 0 until one is measured
  output logic [1:0]  line_family,    // 0 neither, 1 60 Hz, 2 50 Hz

  output logic [3:0]  probe_trs       // valid TRS, F, V, H of the Y word, one clock late
);

  localparam int WORDS      = H_ACTIVE / 2;
  localparam int PIXEL_BITS = $clog2(H_ACTIVE + 1);
  localparam int WORD_BITS  = $clog2(WORDS + 1);

  localparam logic [1:0]  TAG_PIXEL  = 2'b00;
  localparam logic [1:0]  TAG_START  = 2'b01;
  localparam logic [1:0]  TAG_END    = 2'b10;
  localparam logic [31:0] BLACK_PAIR = 32'h1080_1080;

  localparam logic [PIXEL_BITS-1:0] PIXELS_FULL  = PIXEL_BITS'(H_ACTIVE);
  localparam logic [WORD_BITS-1:0]  WORDS_FULL   = WORD_BITS'(WORDS);
  localparam logic [11:0]           LINES_FRAME  = 12'(V_ACTIVE);
  localparam logic [11:0]           LINES_FIELD  = 12'(V_ACTIVE / 2);

  function automatic logic [7:0] round8(input logic [9:0] sample);
    logic [8:0] rounded;
    rounded = 9'((11'(sample) + 11'd2) >> 2);
    if (rounded > 9'd254)     round8 = 8'd254;
    else if (rounded == 9'd0) round8 = 8'd1;
    else                      round8 = rounded[7:0];
  endfunction

  // PRESENCE DIVIDER
  // Reset by power-on only, so a loss hold on this domain never stops the toggle it depends on.
  logic [3:0] presence_count;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      presence_count  <= '0;
      presence_toggle <= 1'b0;
    end else begin
      presence_count <= presence_count + 4'd1;
      if (presence_count == 4'd15) presence_toggle <= ~presence_toggle;
    end

  // INPUT REGISTER AND TRS WINDOW
  logic [9:0] y_in, y_d1, y_d2, y_d3;
  logic [9:0] c_in, c_d1, c_d2, c_d3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      y_in <= '0;
      y_d1 <= '0;
      y_d2 <= '0;
      y_d3 <= '0;
    end else begin
      y_in <= vin_data[19:10];
      y_d1 <= y_in;
      y_d2 <= y_d1;
      y_d3 <= y_d2;
    end

  always_ff @(posedge clk) begin
    c_in <= vin_data[9:0];
    c_d1 <= c_in;
    c_d2 <= c_d1;
    c_d3 <= c_d2;
  end

  // The pixel stage is y_d3, so a preamble is recognised while its first word
  // is still there and none of the four TRS words is taken as video.
  logic trs_now, xyz_ok, f_bit, v_bit, h_bit;

  assign trs_now = (y_d3 == 10'h3FF) && (y_d2 == 10'h000) && (y_d1 == 10'h000);
  assign f_bit   = y_in[8];
  assign v_bit   = y_in[7];
  assign h_bit   = y_in[6];
  assign xyz_ok  = y_in[9] && (y_in[5:2] == {v_bit ^ h_bit, f_bit ^ h_bit, f_bit ^ v_bit, f_bit ^ v_bit ^ h_bit});

  // LINE LENGTH
  logic        eav_now, eav_seen;
  logic [11:0] since_eav, measured;

  assign eav_now  = trs_now && xyz_ok && h_bit;
  assign measured = since_eav + 12'(since_eav != 12'hFFF);

  // A TRS with bad protection bits may have been an EAV, so the count that
  // spans it is not taken as a line.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      eav_seen    <= 1'b0;
      since_eav   <= '0;
      line_length <= '0;
      line_family <= 2'd0;
    end else if (trs_now && !xyz_ok) begin
      eav_seen  <= 1'b0;
      since_eav <= since_eav + 12'(since_eav != 12'hFFF);
    end else if (eav_now) begin
      eav_seen  <= 1'b1;
      since_eav <= '0;
      if (eav_seen) begin
        line_length <= measured;
        line_family <= measured == 12'(LINE_60) ? 2'd1 : measured == 12'(LINE_50) ? 2'd2 : 2'd0;
      end
    end else if (since_eav != 12'hFFF) begin
      since_eav <= since_eav + 12'd1;
    end

  // FRAMING STATE
  logic [1:0]            skip_count;
  logic                  armed;           // last line seen was vertical blanking
  logic                  in_field;
  logic                  field_parity;
  logic                  field_error;
  logic                  end_pending;
  logic [11:0]           lines;
  logic [15:0]           seq;
  logic [11:0]           field_length;    // of the field's first active line
  logic                  field_length_set;

  logic                  line_active;
  logic                  line_long;
  logic [PIXEL_BITS-1:0] pixel_count;
  logic [WORD_BITS-1:0]  words_done;
  logic [WORD_BITS-1:0]  pad_count;
  logic                  half_valid;
  logic [7:0]            half_y, half_c;

  logic                  out_valid;
  logic [33:0]           out_data;

  logic                  line_needs_pad;
  logic                  line_bad;
  logic                  length_bad;
  logic                  line_can_start;
  logic                  end_error;
  logic [WORD_BITS-1:0]  pad_words;
  logic [11:0]           lines_closed;

  assign line_needs_pad = (words_done != WORDS_FULL);
  assign line_bad       = line_long || (pixel_count != PIXELS_FULL);
  assign length_bad     = h_bit && eav_seen && field_length_set && (measured != field_length);
  assign pad_words      = WORDS_FULL - words_done - WORD_BITS'(half_valid);
  assign end_error      = field_error || ((lines != LINES_FIELD) && (lines != LINES_FRAME));

  // A new line may start only once the previous one has been padded out, to
  // keep exactly WORDS pixel words in every line.
  assign lines_closed   = lines + 12'(line_active);
  assign line_can_start = in_field && !end_pending && (pad_count == '0) && !(line_active && line_needs_pad)
                          && (lines_closed != LINES_FRAME);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      skip_count       <= '0;
      armed            <= 1'b0;
      in_field         <= 1'b0;
      field_parity     <= 1'b0;
      field_error      <= 1'b0;
      end_pending      <= 1'b0;
      lines            <= '0;
      seq              <= '0;
      field_length     <= '0;
      field_length_set <= 1'b0;
      line_active      <= 1'b0;
      line_long        <= 1'b0;
      pixel_count      <= '0;
      words_done       <= '0;
      pad_count        <= '0;
      half_valid       <= 1'b0;
      half_y           <= '0;
      half_c           <= '0;
      out_valid        <= 1'b0;
      out_data         <= '0;
      locked           <= 1'b0;
      last_parity      <= 1'b0;
      last_progressive <= 1'b0;
      ev_fields        <= 1'b0;
      ev_trs_errors    <= 1'b0;
      ev_line_errors   <= 1'b0;
      ev_field_errors  <= 1'b0;
      ev_overflows     <= 1'b0;
    end else begin
      out_valid       <= 1'b0;
      ev_fields       <= 1'b0;
      ev_trs_errors   <= 1'b0;
      ev_line_errors  <= 1'b0;
      ev_field_errors <= 1'b0;

      // Overflow of the word offered last clock
      ev_overflows <= out_valid && fifo_open && fifo_full;
      if (out_valid && fifo_open && fifo_full && in_field) field_error <= 1'b1;

      // PADDING AND FIELD END
      if (pad_count != '0) begin
        out_valid <= 1'b1;
        out_data  <= {TAG_PIXEL, BLACK_PAIR};
        pad_count <= pad_count - 1'b1;
      end else if (end_pending) begin
        out_valid        <= 1'b1;
        out_data         <= {TAG_END, lines, 18'b0, lines == LINES_FRAME, end_error};
        end_pending      <= 1'b0;
        in_field         <= 1'b0;
        last_parity      <= field_parity;
        last_progressive <= (lines == LINES_FRAME);
        ev_field_errors  <= end_error;
        if (end_error) locked <= 1'b0;
      end

      // TRS
      if (trs_now) begin
        skip_count <= 2'd3;

        // Close the open line at its EAV, or at a SAV whose EAV was lost. A
        // TRS with bad protection bits may have been the EAV, so it closes
        // the line too, and the line is never counted short or long.
        if (line_active) begin
          line_active    <= 1'b0;
          lines          <= lines + 12'd1;
          ev_line_errors <= xyz_ok && (line_bad || length_bad);
          pad_count      <= pad_words;
          if (xyz_ok && length_bad) field_error <= 1'b1;
          if (xyz_ok && h_bit && eav_seen && !field_length_set) begin
            field_length     <= measured;
            field_length_set <= 1'b1;
          end
          if (half_valid) begin
            out_valid  <= 1'b1;
            out_data   <= {TAG_PIXEL, half_y, half_c, BLACK_PAIR[15:0]};
            half_valid <= 1'b0;
          end
        end

        if (!xyz_ok) begin
          ev_trs_errors <= 1'b1;
          if (in_field) field_error <= 1'b1;
        end else begin
          if (h_bit) begin
            if (v_bit) begin
              armed <= 1'b1;
              if (in_field) end_pending <= 1'b1;
            end
          end else if (v_bit) begin
            armed <= 1'b1;
          end else begin
            armed <= 1'b0;

            if (armed && !in_field && !end_pending && (pad_count == '0)) begin
              in_field     <= 1'b1;
              field_parity <= f_bit;
              field_error  <= 1'b0;
              lines        <= '0;
              field_length_set <= 1'b0;
              seq          <= seq + 16'd1;
              locked       <= 1'b1;
              ev_fields    <= 1'b1;
              out_valid    <= 1'b1;
              out_data     <= {TAG_START, seq, 15'b0, f_bit};
              line_active  <= 1'b1;
              line_long    <= 1'b0;
              pixel_count  <= '0;
              words_done   <= '0;
            end else if (line_can_start) begin
              line_active <= 1'b1;
              line_long   <= 1'b0;
              pixel_count <= '0;
              words_done  <= '0;
            end else if (in_field && !end_pending) begin
              // Line dropped past V_ACTIVE or while the last one is padded
              field_error    <= 1'b1;
              ev_line_errors <= 1'b1;
            end
          end
        end

      end else if (skip_count != '0) begin
        skip_count <= skip_count - 2'd1;

      // PIXEL PAIRS
      end else if (line_active) begin
        if (pixel_count == PIXELS_FULL) begin
          line_long <= 1'b1;
        end else begin
          pixel_count <= pixel_count + 1'b1;
          if (!pixel_count[0]) begin
            half_y     <= round8(y_d3);
            half_c     <= round8(c_d3);
            half_valid <= 1'b1;
          end else begin
            out_valid  <= 1'b1;
            out_data   <= {TAG_PIXEL, half_y, half_c, round8(y_d3), round8(c_d3)};
            half_valid <= 1'b0;
            words_done <= words_done + 1'b1;
          end
        end
      end
    end

  // TRACE PROBE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) probe_trs <= '0;
    else        probe_trs <= {trs_now && xyz_ok, f_bit, v_bit, h_bit};

  // FIFO WRITE
  // Words are dropped while the FIFO is full or closed.
  assign fifo_wr_en   = out_valid && fifo_open && !fifo_full;
  assign fifo_wr_data = out_data;

endmodule
