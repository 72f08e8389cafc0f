// Unit testbench of capture_rx with a short-raster BT.1120 source.
`timescale 1ns / 1ps

module tb_capture_rx;

  localparam int H_ACTIVE = 64;
  localparam int V_ACTIVE = 16;
  localparam int H_TOTAL  = 96;
  localparam int H_TOTAL_50 = 116;
  localparam int WORDS    = H_ACTIVE / 2;
  localparam int H_BLANK  = H_TOTAL - H_ACTIVE - 8;
  localparam int V_BLANK  = 4;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        por_n = 1'b0;
  logic [19:0] vin_data = '0;
  logic        fifo_wr_en;
  logic [33:0] fifo_wr_data;
  logic        fifo_full = 1'b0;
  logic        fifo_open = 1'b1;
  logic        presence_toggle;
  logic        locked, last_parity, last_progressive;
  logic        ev_fields, ev_trs_errors, ev_line_errors, ev_field_errors, ev_overflows;
  logic [3:0]  probe_trs;
  logic [11:0] line_length;
  logic [1:0]  line_family;

  always #6.734 clk = ~clk;

  capture_rx #(.H_ACTIVE(H_ACTIVE), .V_ACTIVE(V_ACTIVE), .LINE_60(H_TOTAL), .LINE_50(H_TOTAL_50)) dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // OUTPUT CHECKER
  logic [33:0] expected [$];
  int mismatches  = 0;
  int extra_words = 0;
  int seen_fields = 0, seen_trs = 0, seen_line = 0, seen_field_err = 0, seen_over = 0;
  logic [33:0] seen_ends [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (fifo_wr_en) begin
        if (expected.size() == 0) begin
          extra_words++;
          if (extra_words < 5) $display("  unexpected word %h at %0t", fifo_wr_data, $time);
        end else begin
          if (fifo_wr_data[33:32] == 2'b10) seen_ends.push_back(fifo_wr_data);
          if (fifo_wr_data !== expected[0]) begin
            mismatches++;
            if (mismatches < 5) $display("  word %h, expected %h at %0t", fifo_wr_data, expected[0], $time);
          end
          void'(expected.pop_front());
        end
      end
      seen_fields    += int'(ev_fields);
      seen_trs       += int'(ev_trs_errors);
      seen_line      += int'(ev_line_errors);
      seen_field_err += int'(ev_field_errors);
      seen_over      += int'(ev_overflows);
    end
  end

  // REFERENCE MODEL
  int  exp_fields = 0, exp_trs = 0, exp_line = 0, exp_field_err = 0, exp_over = 0;
  int  model_seq = 0;
  bit  model_armed = 0;
  bit  model_in_field = 0;
  bit  model_line_active = 0;
  bit  model_line_long = 0;
  bit  model_field_error = 0;
  bit  model_keep = 1;          // words of this field reach the FIFO
  bit  model_overflow = 0;      // words of this field are lost to a full FIFO
  bit  model_parity = 0;
  int  model_lines = 0;
  bit  model_line_short = 0;

  // Line length, counted in clocks between the code words of good EAVs
  int  model_clock = 0;
  int  model_last_eav = -1;
  int  model_length = 0;
  int  model_field_length = -1;
  int  h_blank = H_BLANK;       // blanking samples of the lines sent next
  int  length_mismatches = 0;

  function automatic int family(input int length);
    return length == H_TOTAL ? 1 : length == H_TOTAL_50 ? 2 : 0;
  endfunction

  // Model state after a capture reset
  function automatic void model_reset();
    model_in_field    = 0;
    model_armed       = 0;
    model_line_active = 0;
    model_seq         = 0;
    model_last_eav    = -1;
    model_length      = 0;
  endfunction

  function automatic int model_take_eav();
    int length;
    length = -1;
    if (model_last_eav >= 0) begin
      length = model_clock - model_last_eav;
      if (length > 4095) length = 4095;
      model_length = length;
    end
    model_last_eav = model_clock;
    return length;
  endfunction

  function automatic logic [7:0] round8(input int sample);
    int value;
    value = (sample + 2) >> 2;
    if (value > 254) value = 254;
    if (value < 1) value = 1;
    return 8'(value);
  endfunction

  function automatic logic [9:0] xyz(input bit f, input bit v, input bit h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  function automatic void model_word(input logic [33:0] word);
    if (model_keep && !model_overflow) expected.push_back(word);
    if (model_overflow) exp_over++;
  endfunction

  // A line closed by its EAV has a length, one closed by a SAV has none
  function automatic void model_close_line(input int length);
    bit length_bad;
    if (model_line_active) begin
      length_bad = 0;
      if (length >= 0) begin
        if (model_field_length < 0) model_field_length = length;
        else length_bad = length != model_field_length;
      end
      if (length_bad) model_field_error = 1;
      model_line_active = 0;
      model_lines++;
      if (model_line_long || model_line_short || length_bad) exp_line++;
    end
  endfunction

  function automatic void model_end_field();
    bit error;
    error = model_field_error || model_overflow || (model_lines != V_ACTIVE / 2 && model_lines != V_ACTIVE);
    model_word({2'b10, 12'(model_lines), 18'b0, model_lines == V_ACTIVE, error});
    if (error) exp_field_err++;
    model_in_field = 0;
  endfunction

  // SOURCE
  task automatic send(input logic [9:0] y, input logic [9:0] c);
    @(posedge clk);
    vin_data <= {y, c};
    model_clock++;
  endtask

  // A bad TRS has P0 inverted on the Y channel alone
  task automatic send_trs(input bit f, input bit v, input bit h, input bit bad);
    logic [9:0] code;
    code = xyz(f, v, h);
    send(10'h3FF, 10'h3FF);
    send(10'h000, 10'h000);
    send(10'h000, 10'h000);
    send(code ^ (bad ? 10'h004 : 10'h000), code);
  endtask

  function automatic logic [9:0] pixel_y(input int x, input int line);
    case (x)
      0:       return 10'h3FB;
      1:       return 10'h004;
      2:       return 10'h3FA;
      3:       return 10'h005;
      default: return 10'(4 + (x * 37 + line * 11 + model_seq * 5) % 1016);
    endcase
  endfunction

  function automatic logic [9:0] pixel_c(input int x, input int line);
    return 10'(4 + (x * 53 + line * 29 + model_seq * 3 + 500) % 1016);
  endfunction

  // One BT.1120 line in SMPTE 274M order: EAV, blanking, SAV, active samples
  task automatic gen_line(input bit f, input bit v, input int pixels, input bit bad_eav, input int reset_at);
    bit active;
    logic [7:0] y0, c0;

    // EAV
    send_trs(f, v, 1'b1, bad_eav);
    // A bad EAV may have been the real one, so it closes the line without
    // a line error and the next good EAV only restarts the measurement
    if (bad_eav) begin
      exp_trs++;
      if (model_in_field) model_field_error = 1;
      if (model_line_active) begin
        model_line_active = 0;
        model_lines++;
      end
      model_last_eav = -1;
    end else begin
      model_close_line(model_take_eav());
      if (v) begin
        model_armed = 1;
        if (model_in_field) model_end_field();
      end
    end

    // Reset in mid-traffic after the EAV has been taken
    if (reset_at >= 0) begin
      fork
        begin
          repeat (reset_at) @(posedge clk);
          rst_n <= 1'b0;
          model_last_eav = -1;
          model_length   = 0;
          repeat (3) @(posedge clk);
          rst_n <= 1'b1;
        end
      join_none
      model_in_field    = 0;
      model_armed       = 0;
      model_line_active = 0;
      model_seq         = 0;
    end

    // INPUT_LINE has taken this EAV a few clocks on
    for (int i = 0; i < h_blank; i++) begin
      send(10'h040, 10'h200);
      if (i == 4 && rst_n && (int'(line_length) != model_length || int'(line_family) != family(model_length))) begin
        length_mismatches++;
        if (length_mismatches < 5)
          $display("  INPUT_LINE %0d family %0d, expected %0d family %0d at %0t", line_length, line_family,
                   model_length, family(model_length), $time);
      end
    end

    // SAV
    send_trs(f, v, 1'b0, 1'b0);
    if (v) begin
      model_armed = 1;
    end else begin
      if (model_line_active) model_close_line(-1);
      if (model_armed && !model_in_field) begin
        model_in_field    = 1;
        model_field_error = 0;
        model_field_length = -1;
        model_lines       = 0;
        model_parity      = f;
        model_overflow    = fifo_open && fifo_full;
        model_keep        = fifo_open;
        exp_fields++;
        model_word({2'b01, 16'(model_seq), 15'b0, f});
        model_seq++;
        model_line_active = 1;
        model_line_long   = 0;
        model_line_short  = 0;
      end else if (model_in_field && model_lines < V_ACTIVE) begin
        model_line_active = 1;
        model_line_long   = 0;
        model_line_short  = 0;
      end
      model_armed = 0;
    end
    active = model_line_active;

    // Active samples
    for (int x = 0; x < pixels; x++) begin
      logic [9:0] y, c;
      y = v ? 10'h040 : pixel_y(x, model_lines);
      c = v ? 10'h200 : pixel_c(x, model_lines);
      send(y, c);
      if (active && x < H_ACTIVE) begin
        if (x % 2 == 0) begin
          y0 = round8(int'(y));
          c0 = round8(int'(c));
        end else begin
          model_word({2'b00, y0, c0, round8(int'(y)), round8(int'(c))});
        end
      end
    end

    if (active) begin
      if (pixels > H_ACTIVE) model_line_long = 1;
      if (pixels < H_ACTIVE) begin
        model_line_short = 1;
        if (pixels % 2 == 1) model_word({2'b00, y0, c0, 8'h10, 8'h80});
        for (int w = (pixels + 1) / 2; w < WORDS; w++) model_word({2'b00, 32'h1080_1080});
      end
    end
  endtask

  // Frame options
  typedef struct {
    bit progressive;
    int full_field;     // field whose words meet a full FIFO
    int closed_field;   // field whose words meet a closed FIFO
    int bad_eav_field, bad_eav_line;
    int short_field, short_line;
    int long_field, long_line;
    int reset_field, reset_line;
    int change_field, change_line, change_blank;  // blanking samples from that line on
  } frame_t;

  function automatic frame_t clean_frame(input bit progressive);
    frame_t frame;
    frame.progressive   = progressive;
    frame.full_field    = -1;
    frame.closed_field  = -1;
    frame.bad_eav_field = -1;
    frame.bad_eav_line  = -1;
    frame.short_field   = -1;
    frame.short_line    = -1;
    frame.long_field    = -1;
    frame.long_line     = -1;
    frame.reset_field   = -1;
    frame.reset_line    = -1;
    frame.change_field  = -1;
    frame.change_line   = -1;
    frame.change_blank  = H_BLANK;
    return frame;
  endfunction

  task automatic gen_frame(input frame_t frame);
    int fields, active_lines, trailing;
    fields       = frame.progressive ? 1 : 2;
    active_lines = frame.progressive ? V_ACTIVE : V_ACTIVE / 2;
    trailing     = frame.progressive ? V_BLANK : 0;
    for (int fld = 0; fld < fields; fld++) begin
      for (int l = 0; l < V_BLANK + active_lines; l++) begin
        int pixels;
        bit v;
        if (l == 1) begin
          fifo_full <= (fld == frame.full_field);
          fifo_open <= (fld != frame.closed_field);
        end
        if (fld == frame.change_field && l == frame.change_line) h_blank = frame.change_blank;
        v = (l < V_BLANK);
        pixels = H_ACTIVE;
        if (fld == frame.short_field && l == frame.short_line) pixels = H_ACTIVE - 9;
        if (fld == frame.long_field && l == frame.long_line) pixels = H_ACTIVE + 6;
        gen_line(bit'(fld), v, pixels, fld == frame.bad_eav_field && l == frame.bad_eav_line,
                 (fld == frame.reset_field && l == frame.reset_line) ? 8 : -1);
      end
    end
    for (int l = 0; l < trailing; l++) begin
      if (l == 1) begin
        fifo_full <= 1'b0;
        fifo_open <= 1'b1;
      end
      gen_line(1'b0, 1'b1, H_ACTIVE, 1'b0, -1);
    end
  endtask

  // A blank line closes the last field, then the source pauses in blanking
  task automatic settle();
    gen_line(1'b0, 1'b1, H_ACTIVE, 1'b0, -1);
    repeat (40) @(posedge clk);
    model_clock += 40;
  endtask

  function automatic bit counters_match();
    if (seen_fields != exp_fields || seen_trs != exp_trs || seen_line != exp_line
        || seen_field_err != exp_field_err || seen_over != exp_over) begin
      $display("  events fields %0d/%0d trs %0d/%0d line %0d/%0d field_err %0d/%0d over %0d/%0d",
               seen_fields, exp_fields, seen_trs, exp_trs, seen_line, exp_line,
               seen_field_err, exp_field_err, seen_over, exp_over);
      return 0;
    end
    return 1;
  endfunction

  function automatic bit stream_match();
    bit ok;
    ok = (mismatches == 0) && (extra_words == 0) && (expected.size() == 0);
    if (!ok) $display("  mismatches %0d, extra %0d, missing %0d", mismatches, extra_words, expected.size());
    return ok;
  endfunction

  // PRESENCE TOGGLE
  int  toggle_edges = 0;
  int  toggle_bad_spacing = 0;
  int  clocks_since_toggle = 0;
  logic toggle_last = 1'b0;

  always @(posedge clk) begin
    if (por_n) begin
      if (presence_toggle !== toggle_last) begin
        if (toggle_edges > 0 && clocks_since_toggle != 16) toggle_bad_spacing++;
        toggle_edges++;
        clocks_since_toggle = 1;
      end else begin
        clocks_since_toggle++;
      end
    end
    toggle_last = presence_toggle;
  end

  // The field with the bad EAV ends in error with all its lines, and the
  // three fields after it are clean
  task automatic bad_eav_in_field(input string name, input int field, input int line);
    frame_t frame;
    int     trs_before, line_before, field_before, ends_before;
    bit     ends_ok;
    trs_before   = seen_trs;
    line_before  = seen_line;
    field_before = seen_field_err;
    ends_before  = seen_ends.size();
    frame = clean_frame(0);
    frame.bad_eav_field = field;
    frame.bad_eav_line  = line;
    gen_frame(frame);
    gen_frame(clean_frame(0));
    settle();
    check({name, ", words"}, stream_match());
    check({name, ", events"}, counters_match() && seen_trs == trs_before + 1 && seen_line == line_before &&
          seen_field_err == field_before + 1);
    ends_ok = seen_ends.size() == ends_before + 4;
    for (int i = ends_before; ends_ok && i < seen_ends.size(); i++)
      if (seen_ends[i] !== {2'b10, 12'(V_ACTIVE / 2), 18'b0, 1'b0, i == ends_before}) ends_ok = 0;
    if (!ends_ok)
      foreach (seen_ends[i]) if (i >= ends_before) $display("  END %h", seen_ends[i]);
    check({name, ", END words"}, ends_ok);
  endtask

  // SCENARIOS
  initial begin
    frame_t frame;

    repeat (5) @(posedge clk);
    por_n <= 1'b1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    // Two clean 1080i frames
    gen_frame(clean_frame(0));
    gen_frame(clean_frame(0));
    settle();
    check("interlaced fields, words and framing", stream_match());
    check("interlaced event counts", counters_match() && exp_fields == 4);
    check("status after field 2", locked && last_parity && !last_progressive);

    // Two clean 1080p frames
    gen_frame(clean_frame(1));
    gen_frame(clean_frame(1));
    settle();
    check("progressive frames, words and framing", stream_match());
    check("progressive event counts", counters_match());
    check("status after progressive frame", locked && !last_parity && last_progressive);

    // TRS error, short line and long line
    frame = clean_frame(0);
    frame.bad_eav_field = 0;
    frame.bad_eav_line  = V_BLANK + 3;
    frame.short_field   = 1;
    frame.short_line    = V_BLANK + 2;
    frame.long_field    = 1;
    frame.long_line     = V_BLANK + 5;
    gen_frame(frame);
    gen_frame(clean_frame(0));
    settle();
    check("TRS error, short and long lines, words", stream_match());
    // The next good EAV after the bad one only restarts the measurement
    check("TRS error, short and long lines, events", counters_match() && exp_trs == 1 && exp_line == 2);

    // Bad EAV on a middle, the first and the last active line of field 1.
    // The last one is the EAV of the next blanking line, so the field ends
    // at the EAV of the line after it.
    bad_eav_in_field("bad EAV on a middle active line", 0, V_BLANK + 4);
    bad_eav_in_field("bad EAV on the first active line", 0, V_BLANK + 1);
    bad_eav_in_field("bad EAV on the last active line", 1, 0);

    // Full FIFO through field 1, closed FIFO through the next field 1
    frame = clean_frame(0);
    frame.full_field = 0;
    gen_frame(frame);
    frame = clean_frame(0);
    frame.closed_field = 0;
    gen_frame(frame);
    gen_frame(clean_frame(0));
    settle();
    check("full and closed FIFO, words", stream_match());
    check("full and closed FIFO, overflow count", counters_match() && exp_over == 2 + (V_ACTIVE / 2) * WORDS);

    // Reset in the middle of field 2, then sequence restarts from 0
    frame = clean_frame(0);
    frame.reset_field = 1;
    frame.reset_line  = V_BLANK + 4;
    gen_frame(frame);
    gen_frame(clean_frame(0));
    settle();
    check("reset mid-field, words and sequence restart", stream_match());
    check("reset mid-field, events", counters_match());
    check("INPUT_LINE after every EAV so far", length_mismatches == 0);

    // LINE LENGTH
    // First EAV after a reset gives no length, the second one the 60 Hz line
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    model_reset();
    repeat (2) @(posedge clk);
    gen_line(1'b0, 1'b1, H_ACTIVE, 1'b0, -1);
    check("first EAV after reset gives no length", line_length == 0 && line_family == 0);
    gen_line(1'b0, 1'b1, H_ACTIVE, 1'b0, -1);
    check("second EAV gives the 60 Hz line", line_length == 12'(H_TOTAL) && line_family == 1);

    // 50 Hz from a blanking line, no error
    frame = clean_frame(0);
    frame.change_field = 0;
    frame.change_line  = 1;
    frame.change_blank = H_BLANK + H_TOTAL_50 - H_TOTAL;
    gen_frame(frame);
    gen_frame(clean_frame(0));
    settle();
    check("50 Hz from the vertical interval, words", stream_match());
    check("50 Hz from the vertical interval, no error", counters_match());
    check("50 Hz line, family 2", line_length == 12'(H_TOTAL_50) && line_family == 2);

    // A line of neither family is no error
    begin
      int errors_before, lines_before;
      errors_before = exp_field_err;
      lines_before  = exp_line;
      frame = clean_frame(1);
      frame.change_field = 0;
      frame.change_line  = 0;
      frame.change_blank = H_BLANK + 4;
      gen_frame(frame);
      gen_frame(clean_frame(1));
      settle();
      check("neither family, words", stream_match());
      check("neither family, no error", counters_match() && exp_field_err == errors_before && exp_line == lines_before);
      check("neither family, family 0", line_length == 12'(H_TOTAL + 4) && line_family == 0);

      // Back to 60 Hz at field line 3 of field 1: every later line of that
      // field is a line error and the field ends in error
      frame = clean_frame(0);
      frame.change_field = 1;
      frame.change_line  = V_BLANK + 3;
      frame.change_blank = H_BLANK;
      h_blank = H_BLANK + H_TOTAL_50 - H_TOTAL;
      errors_before = exp_field_err;
      lines_before  = exp_line;
      gen_frame(frame);
      gen_frame(clean_frame(0));
      settle();
      check("change inside a field, words", stream_match());
      check("change inside a field, events", counters_match() && exp_field_err == errors_before + 1 &&
            exp_line == lines_before + V_ACTIVE / 2 - 3);
      check("change inside a field, 60 Hz after it", line_length == 12'(H_TOTAL) && line_family == 1);
    end

    // Length saturates at 4095
    h_blank = 5000;
    gen_line(1'b0, 1'b1, H_ACTIVE, 1'b0, -1);
    h_blank = H_BLANK;
    gen_line(1'b0, 1'b1, H_ACTIVE, 1'b0, -1);
    check("a line of 5072 clocks reads 4095", line_length == 12'd4095 && line_family == 0);
    gen_line(1'b0, 1'b1, H_ACTIVE, 1'b0, -1);
    check("INPUT_LINE after every EAV", length_mismatches == 0);

    // Reset clears both
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    check("reset clears INPUT_LINE", line_length == 0 && line_family == 0);
    rst_n <= 1'b1;
    model_reset();

    // Presence toggle runs through a capture reset
    rst_n <= 1'b0;
    repeat (100) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    check("presence toggle every 16 clocks", toggle_edges > 100 && toggle_bad_spacing == 0);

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
