// Four-state run of vpu_top on the silicon wrappers, checking control outputs after reset.
`timescale 1ns / 1ps

module tb_xcheck #(
  parameter int H_ACTIVE       = 64,
  parameter int V_ACTIVE       = 16,
  parameter int H_TOTAL        = 96,
  parameter int H_TOTAL_50     = 116,
  parameter int V_TOTAL        = 24,
  parameter int V_START        = 5,
  parameter int INIT_CYCLES    = 200,
  parameter int REFRESH_CYCLES = 768,
  parameter int LOSS_CYCLES    = 128,
  parameter int RETURN_CYCLES  = 256,
  parameter int REG_TIMEOUT    = 1024,
  parameter int SOURCE_SAMPLES = 9984,
  parameter real RUN_US        = 250.0,
  parameter real SETTLE_US     = 1.0,  // after the release of arst_n
  parameter real LAYERS_US     = 60.0,
  parameter real TALLY_US      = 130.0,
  parameter real REPORT_US     = 200.0
);

  // CLOCKS
  // Half periods in ns, each clock started at its own phase.

  logic cap_clk, core_clk, mem_clk, host_clk, out_clk_fast, out_clk_aligned;

  initial begin cap_clk = 1'b0;      #1.3; forever #6.734 cap_clk = ~cap_clk; end            // 74.25 MHz
  initial begin core_clk = 1'b0;     #2.9; forever #9.259 core_clk = ~core_clk; end          // 54 MHz
  initial begin mem_clk = 1'b0;      #0.7; forever #3.704 mem_clk = ~mem_clk; end            // 135 MHz
  initial begin out_clk_fast = 1'b0; #0.5; forever #3.367 out_clk_fast = ~out_clk_fast; end  // 148.5 MHz
  initial begin host_clk = 1'b0;     #3.1; forever #8.333 host_clk = ~host_clk; end          // 60 MHz

  initial out_clk_aligned = 1'b0;
  always @(posedge out_clk_fast) out_clk_aligned <= ~out_clk_aligned;

  // DESIGN

  localparam int READ_DELAY = 4;

  logic        arst_n = 1'b0;
  logic [19:0] vin_data = {10'h040, 10'h200};
  logic [31:0] sda_dq_in, sdb_dq_in;
  logic [7:0]  usb_d_in;
  logic        usb_rxf_n, usb_txe_n = 1'b0;

  logic        vout_clk;
  logic [19:0] vout_pix0, vout_pix1;
  logic        sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_cke, sda_dq_oe;
  logic        sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_cke, sdb_dq_oe;
  logic [3:0]  sda_dqm, sdb_dqm;
  logic [1:0]  sda_ba, sdb_ba;        // address and data pins are not checked
  logic [12:0] sda_addr, sdb_addr;
  logic [31:0] sda_dq_out, sdb_dq_out;
  logic [7:0]  usb_d_out;
  logic        usb_d_oe, usb_rd_n, usb_wr_n, usb_oe_n;
  logic        i2c_scl_oe, i2c_sda_oe;

  vpu_top #(
    .H_ACTIVE      (H_ACTIVE),
    .V_ACTIVE      (V_ACTIVE),
    .H_TOTAL       (H_TOTAL),
    .H_TOTAL_50    (H_TOTAL_50),
    .V_TOTAL       (V_TOTAL),
    .V_START       (V_START),
    .INIT_CYCLES   (INIT_CYCLES),
    .REFRESH_CYCLES(REFRESH_CYCLES),
    .LOSS_CYCLES   (LOSS_CYCLES),
    .RETURN_CYCLES (RETURN_CYCLES),
    .REG_TIMEOUT   (REG_TIMEOUT),
    .SDRAM_READ_DELAY(READ_DELAY)
  ) dut (
    .i2c_scl_in(~i2c_scl_oe),
    .i2c_sda_in(~i2c_sda_oe),
    .*
  );

  // BT.1120 SOURCE
  // Samples of whole interlaced frames from the reference model, repeated.

  logic [19:0] source [SOURCE_SAMPLES];
  int          source_index = 0;
  logic        source_loaded;
  string       source_path;

  initial begin
    source_loaded = 1'b0;
    if ($value$plusargs("source=%s", source_path)) begin
      $readmemh(source_path, source);
      source_loaded = !$isunknown(source[0]) && !$isunknown(source[SOURCE_SAMPLES-1]);
    end
  end

  always @(posedge cap_clk)
    if (arst_n && source_loaded) begin
      vin_data     <= source[source_index];
      source_index <= source_index == SOURCE_SAMPLES - 1 ? 0 : source_index + 1;
    end

  // SDRAM

  xcheck_sdram #(.READ_DELAY(READ_DELAY)) sdram_a (
    .clk(mem_clk), .cs_n(sda_cs_n), .ras_n(sda_ras_n), .cas_n(sda_cas_n), .we_n(sda_we_n), .cke(sda_cke),
    .ba(sda_ba), .addr(sda_addr), .dqm(sda_dqm), .dq_out(sda_dq_out), .dq_in(sda_dq_in));

  xcheck_sdram #(.READ_DELAY(READ_DELAY)) sdram_b (
    .clk(mem_clk), .cs_n(sdb_cs_n), .ras_n(sdb_ras_n), .cas_n(sdb_cas_n), .we_n(sdb_we_n), .cke(sdb_cke),
    .ba(sdb_ba), .addr(sdb_addr), .dqm(sdb_dqm), .dq_out(sdb_dq_out), .dq_in(sdb_dq_in));

  // USB FIFO
  // The requests switch on every clock-gated unit, so the gates open while
  // the outputs are checked. The layers follow once jobs have run without
  // them, and the report requests near the end of the run. Bit 8 of an
  // expected byte stands for any known value.

  localparam int BYTES_MAX = 1024;

  logic [7:0] request [BYTES_MAX];
  logic [8:0] expected [BYTES_MAX];
  logic [7:0] reply [BYTES_MAX];
  int         request_total = 0, expected_total = 0, request_released = 0, tally_first = 0, report_first = 0;
  int         sent = 0, received = 0;
  logic       usb_start = 1'b0;
  int         fields_offset, trs_errors_offset, written_offset, core_status_offset;
  int         jobs_before_offset, jobs_offset, last_job_offset, i2c_status_offset, i2c_errors_offset, frames_offset;
  int         trace_status_offset [4];
  int         jobs_tally_offset, tally_offset;
  logic       tally;                 // +tally lights the border

  task automatic put(input logic [7:0] value);
    request[request_total] = value;
    request_total++;
  endtask

  task automatic expect_byte(input logic [8:0] value);
    expected[expected_total] = value;
    expected_total++;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    put(8'h01);
    put(address[15:8]);
    put(address[7:0]);
    for (int i = 3; i >= 0; i--) put(data[8*i +: 8]);
    expect_byte(9'h081);
    expect_byte(9'h000);
  endtask

  // Returns the reply offset of the data word
  task automatic read_register(input logic [15:0] address, input logic [31:0] data, input logic known, output int offset);
    put(8'h02);
    put(address[15:8]);
    put(address[7:0]);
    expect_byte(9'h082);
    expect_byte(9'h000);
    offset = expected_total;
    for (int i = 3; i >= 0; i--) expect_byte(known ? {1'b0, data[8*i +: 8]} : 9'h100);
  endtask

  task automatic read_trace(input logic [7:0] unit, input logic [15:0] first, input logic [15:0] count);
    put(8'h05);
    put(unit);
    put(first[15:8]);
    put(first[7:0]);
    put(count[15:8]);
    put(count[7:0]);
    expect_byte(9'h085);
    expect_byte(9'h000);
    for (int i = 0; i < 9 * (count + 1); i++) expect_byte(9'h100);
  endtask

  function automatic logic [31:0] reply_word(input int offset);
    return {reply[offset], reply[offset+1], reply[offset+2], reply[offset+3]};
  endfunction

  int unused;

  initial begin
    // Host registers
    read_register(16'h0000, 32'h5650_5531, 1'b1, unused);
    write_register(16'h0004, 32'hA5C3_F00D);
    read_register(16'h0004, 32'hA5C3_F00D, 1'b1, unused);

    // Trace units triggered at once by an empty mask
    for (int unit = 0; unit < 4; unit++) write_register(16'h0100 + 16'(unit * 16), 32'h1);

    // I2C write of one byte with no target, so it ends in a NACK
    write_register(16'h3400, 32'h4);
    write_register(16'h3401, 32'h13A0);
    request_released = request_total;

    // Keyer, graphics plane and character window
    read_register(16'h3003, '0, 1'b0, jobs_before_offset);
    write_register(16'h3100, 32'h3);
    write_register(16'h3203, 32'h0);
    write_register(16'h3204, 32'h80EB_8080);
    write_register(16'h3201, 32'h1);

    // The window covers the whole frame, because a pair outside it still
    // reads an unwritten cell, whose unknown colour the blend multiplies by
    // an alpha of 0 and still gives as unknown in a four-state simulation.
    write_register(16'h3304, 32'h0);
    for (int column = 0; column < H_ACTIVE / 8; column++) write_register(16'h3305, 32'h1200);
    write_register(16'h3306, 32'h0);
    for (int row = 0; row < 16; row++) write_register(16'h3307, 32'h5A);
    write_register(16'h3302, {8'b0, 8'((V_ACTIVE + 15) / 16), 8'b0, 8'(H_ACTIVE / 8)});
    write_register(16'h3300, 32'h1);

    // Tally border on program with the layers, then on both. Bit 4, the half
    // border that the design leaves out, is written too and must be ignored.
    tally = $test$plusargs("tally");
    if (tally) write_register(16'h3500, 32'h1);
    tally_first = request_total;
    if (tally) begin
      read_register(16'h3003, '0, 1'b0, jobs_tally_offset);
      write_register(16'h3500, 32'h13);
    end

    // Report, read once jobs have run with every layer on
    report_first = request_total;
    read_register(16'h1001, '0, 1'b0, fields_offset);
    read_register(16'h1002, '0, 1'b0, trs_errors_offset);
    read_register(16'h2001, '0, 1'b0, written_offset);
    read_register(16'h3002, '0, 1'b0, core_status_offset);
    read_register(16'h3003, '0, 1'b0, jobs_offset);
    read_register(16'h3006, '0, 1'b0, last_job_offset);
    read_register(16'h3402, '0, 1'b0, i2c_status_offset);
    read_register(16'h3404, '0, 1'b0, i2c_errors_offset);
    read_register(16'h4002, '0, 1'b0, frames_offset);
    if (tally) read_register(16'h3500, 32'h3, 1'b1, tally_offset);
    for (int unit = 0; unit < 4; unit++) begin
      write_register(16'h0100 + 16'(unit * 16), 32'h2);
      read_register(16'h0101 + 16'(unit * 16), '0, 1'b0, trace_status_offset[unit]);
      read_trace(8'(unit), 16'd2046, 16'd1);
    end
  end

  assign usb_rxf_n = !(usb_start && sent < request_released);
  assign usb_d_in  = (!usb_oe_n && sent < request_total) ? request[sent] : 8'h00;

  always @(posedge host_clk) begin
    if (usb_rd_n === 1'b0 && !usb_rxf_n) sent <= sent + 1;
    if (usb_wr_n === 1'b0 && !usb_txe_n) begin
      if (received < BYTES_MAX) reply[received] <= usb_d_out;
      received <= received + 1;
    end
  end

  // CHECKS

  logic checking = 1'b0, pixels_checked;
  int   unknown_samples = 0, samples = 0;
  int   frame_starts;

  initial begin
    pixels_checked = 1'b0;
    frame_starts   = 0;
  end

  task automatic check(input string name, input int width, input logic [63:0] value);
    string bits;
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      bits = $sformatf("%b", value);
      if (unknown_samples <= 20)
        $display("xcheck: %0.3f us: %s is %s", $realtime / 1000.0, name, bits.substr(64 - width, 63));
    end
  endtask

  always @(posedge mem_clk)
    if (checking) begin
      check("sda_cs_n ras_n cas_n we_n", 4, 64'({sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n}));
      check("sda_cke", 1, 64'(sda_cke));
      check("sda_dq_oe", 1, 64'(sda_dq_oe));
      check("sda_dqm", 4, 64'(sda_dqm));
      check("sdb_cs_n ras_n cas_n we_n", 4, 64'({sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n}));
      check("sdb_cke", 1, 64'(sdb_cke));
      check("sdb_dq_oe", 1, 64'(sdb_dq_oe));
      check("sdb_dqm", 4, 64'(sdb_dqm));
    end

  always @(posedge host_clk)
    if (checking) begin
      check("usb_rd_n wr_n oe_n d_oe", 4, 64'({usb_rd_n, usb_wr_n, usb_oe_n, usb_d_oe}));
      check("i2c_scl_oe sda_oe", 2, 64'({i2c_scl_oe, i2c_sda_oe}));
    end

  // The formatter holds frame_start high in reset, so pixels are checked from
  // the first frame start after checking begins, when every reset has ended.
  always @(posedge vout_clk) begin
    if (checking) check("vout_clk", 1, 64'(vout_clk));
    if (checking && dut.output_unit.frame_start === 1'b1) begin
      frame_starts   <= frame_starts + 1;
      pixels_checked <= 1'b1;
    end
    if (pixels_checked) check("vout_pix0 vout_pix1", 40, 64'({vout_pix0, vout_pix1}));
  end

  // SEQUENCE

  int          reply_errors;
  logic        layers_ran;
  logic [31:0] last_job, i2c_status;

  initial begin
    #200;
    arst_n = 1'b1;
    #(SETTLE_US * 1000.0);
    checking = 1'b1;
    #2000;
    usb_start = 1'b1;
    #(LAYERS_US * 1000.0 - SETTLE_US * 1000.0 - 2000.0);
    request_released = tally_first;
    #(TALLY_US * 1000.0 - LAYERS_US * 1000.0);
    request_released = report_first;
    #(REPORT_US * 1000.0 - TALLY_US * 1000.0);
    request_released = request_total;
    #(RUN_US * 1000.0 - REPORT_US * 1000.0);

    reply_errors = 0;
    for (int i = 0; i < expected_total && i < received; i++)
      if ($isunknown(reply[i]) || (!expected[i][8] && reply[i] !== expected[i][7:0])) begin
        reply_errors++;
        if (reply_errors <= 20 && expected[i][8])
          $display("xcheck: USB reply byte %0d is %h, expected a known value", i, reply[i]);
        else if (reply_errors <= 20)
          $display("xcheck: USB reply byte %0d is %h, expected %h", i, reply[i], expected[i][7:0]);
      end

    $display("xcheck: %0d samples of control outputs, %0d unknown, %0d output frame starts, %0d USB bytes sent, %0d received",
             samples, unknown_samples, frame_starts, sent, received);
    $display("xcheck: FIELDS %0d, TRS_ERRORS %0d, FW_FIELDS %0d, core STATUS %h", reply_word(fields_offset),
             reply_word(trs_errors_offset), reply_word(written_offset), reply_word(core_status_offset));
    $display("xcheck: JOBS %0d before the layers and %0d at the report, LAST_JOB %h, I2C_STATUS %h, I2C_ERRORS %0d, FRAMES_SHOWN %0d",
             reply_word(jobs_before_offset), reply_word(jobs_offset), reply_word(last_job_offset),
             reply_word(i2c_status_offset), reply_word(i2c_errors_offset), reply_word(frames_offset));
    $display("xcheck: TRACE_STATUS %h %h %h %h", reply_word(trace_status_offset[0]), reply_word(trace_status_offset[1]),
             reply_word(trace_status_offset[2]), reply_word(trace_status_offset[3]));

    // Jobs before the layer writes and two after them, the last one full, so
    // every gate of the core opened and the layers ran both off and on
    last_job   = reply_word(last_job_offset);
    i2c_status = reply_word(i2c_status_offset);
    layers_ran = reply_word(jobs_before_offset) != 0 && reply_word(jobs_offset) >= reply_word(jobs_before_offset) + 2 &&
                 last_job[7:6] == 2'd1;
    if (tally) begin
      $display("xcheck: border lit, JOBS %0d before the second tally write", reply_word(jobs_tally_offset));
      layers_ran &= reply_word(jobs_offset) >= reply_word(jobs_tally_offset) + 2;
    end else begin
      $display("xcheck: border never enabled");
    end

    if (!source_loaded)
      $display("xcheck: FAIL, no source samples (+source=FILE with %0d lines)", SOURCE_SAMPLES);
    else if (unknown_samples != 0)
      $display("xcheck: FAIL, unknown control outputs after reset");
    else if (frame_starts < 2 || !pixels_checked)
      $display("xcheck: FAIL, the output never started a frame");
    else if (received != expected_total || reply_errors != 0)
      $display("xcheck: FAIL, USB replies %0d bytes with %0d wrong, not the %0d expected", received, reply_errors, expected_total);
    else if (!layers_ran)
      $display("xcheck: FAIL, no job before the layer writes, fewer than two after them or after the second tally write, or the last job not a full one");
    else if (i2c_status[0] || reply_word(i2c_errors_offset) == 0)
      $display("xcheck: FAIL, the I2C write never finished with its NACK");
    else
      $display("xcheck: PASS");
    $finish;
  end

endmodule


// SDR SDRAM with burst length 1, returning read data READ_DELAY clocks after
// the READ. Words are kept by the low bits of {row, bank, column}, so
// aliasing only changes data, never whether it is known.
module xcheck_sdram #(
  parameter int READ_DELAY = 4,
  parameter int WORDS_LOG2 = 18
) (
  input  logic        clk,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic        cke,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  output logic [31:0] dq_in
);

  logic [31:0]           memory [2**WORDS_LOG2];
  logic [12:0]           row [4];
  logic [31:0]           stage [READ_DELAY-1];
  logic [WORDS_LOG2-1:0] index;

  initial begin
    for (int i = 0; i < 2**WORDS_LOG2; i++) memory[i] = '0;
    for (int i = 0; i < 4; i++) row[i] = '0;
    for (int i = 0; i < READ_DELAY - 1; i++) stage[i] = '0;
  end

  assign index = WORDS_LOG2'({row[ba], ba, addr[8:0]});
  assign dq_in = stage[READ_DELAY-2];

  always @(posedge clk) begin
    for (int i = READ_DELAY - 2; i > 0; i--) stage[i] <= stage[i-1];
    stage[0] <= '0;
    if (cke === 1'b1 && cs_n === 1'b0)
      case ({ras_n, cas_n, we_n})
        3'b011: row[ba] <= addr;
        3'b100:
          for (int lane = 0; lane < 4; lane++)
            if (dqm[lane] === 1'b0) memory[index][8*lane +: 8] <= dq_out[8*lane +: 8];
        3'b101: stage[0] <= memory[index];
        default: ;
      endcase
  end

endmodule
