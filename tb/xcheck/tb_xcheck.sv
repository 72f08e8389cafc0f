// Four-state run of vpu_top on the silicon wrappers, checking control outputs after reset.
`timescale 1ns / 1ps

module tb_xcheck #(
  parameter int H_ACTIVE       = 64,
  parameter int V_ACTIVE       = 16,
  parameter int H_TOTAL        = 96,
  parameter int V_TOTAL        = 24,
  parameter int V_START        = 5,
  parameter int INIT_CYCLES    = 200,
  parameter int REFRESH_CYCLES = 768,
  parameter int LOSS_CYCLES    = 128,
  parameter int RETURN_CYCLES  = 256,
  parameter int REG_TIMEOUT    = 1024,
  parameter real RUN_US        = 60.0,
  parameter real SETTLE_US     = 1.0   // after the release of arst_n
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

  logic        arst_n = 1'b0;
  logic [19:0] vin_data = {10'h040, 10'h200};
  logic [31:0] sda_dq_in = '0, sdb_dq_in = '0;
  logic [7:0]  usb_d_in;
  logic        usb_rxf_n, usb_txe_n = 1'b0;

  logic        vout_clk;
  logic [19:0] vout_pix0, vout_pix1;
  logic        sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_cke, sda_dq_oe;
  logic        sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_cke, sdb_dq_oe;
  logic [3:0]  sda_dqm, sdb_dqm;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  sda_ba, sdb_ba;        // address and data pins are not checked
  logic [12:0] sda_addr, sdb_addr;
  logic [31:0] sda_dq_out, sdb_dq_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  usb_d_out;
  logic        usb_d_oe, usb_rd_n, usb_wr_n, usb_oe_n;
  logic        i2c_scl_oe, i2c_sda_oe;

  vpu_top #(
    .H_ACTIVE      (H_ACTIVE),
    .V_ACTIVE      (V_ACTIVE),
    .H_TOTAL       (H_TOTAL),
    .V_TOTAL       (V_TOTAL),
    .V_START       (V_START),
    .INIT_CYCLES   (INIT_CYCLES),
    .REFRESH_CYCLES(REFRESH_CYCLES),
    .LOSS_CYCLES   (LOSS_CYCLES),
    .RETURN_CYCLES (RETURN_CYCLES),
    .REG_TIMEOUT   (REG_TIMEOUT)
  ) dut (
    .i2c_scl_in(~i2c_scl_oe),
    .i2c_sda_in(~i2c_sda_oe),
    .*
  );

  // USB FIFO
  // A register read of ID, a write of the host scratch register and its read-back.

  localparam int REQUEST_BYTES = 13;
  localparam logic [8*REQUEST_BYTES-1:0] REQUEST = {
    8'h02, 8'h00, 8'h00,
    8'h01, 8'h00, 8'h04, 8'hA5, 8'hC3, 8'hF0, 8'h0D,
    8'h02, 8'h00, 8'h04};
  localparam int REPLY_BYTES = 14;
  localparam logic [8*REPLY_BYTES-1:0] EXPECTED = {
    8'h82, 8'h00, 8'h56, 8'h50, 8'h55, 8'h31,
    8'h81, 8'h00,
    8'h82, 8'h00, 8'hA5, 8'hC3, 8'hF0, 8'h0D};

  int                       sent, received;
  logic [8*REPLY_BYTES-1:0] reply;
  logic                     usb_start = 1'b0;

  initial begin
    sent     = 0;
    received = 0;
    reply    = '0;
  end

  assign usb_rxf_n = !(usb_start && sent < REQUEST_BYTES);
  assign usb_d_in  = (!usb_oe_n && sent < REQUEST_BYTES) ? REQUEST[8*(REQUEST_BYTES-1-sent) +: 8] : 8'h00;

  always @(posedge host_clk) begin
    if (usb_rd_n === 1'b0 && !usb_rxf_n) sent <= sent + 1;
    if (usb_wr_n === 1'b0 && !usb_txe_n) begin
      if (received < REPLY_BYTES) reply[8*(REPLY_BYTES-1-received) +: 8] <= usb_d_out;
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

  initial begin
    #200;
    arst_n = 1'b1;
    #(SETTLE_US * 1000.0);
    checking = 1'b1;
    #2000;
    usb_start = 1'b1;
    #(RUN_US * 1000.0 - SETTLE_US * 1000.0 - 2000.0);

    $display("xcheck: %0d samples of control outputs, %0d unknown, %0d output frame starts, %0d USB bytes sent, %0d received",
             samples, unknown_samples, frame_starts, sent, received);
    if (unknown_samples != 0)
      $display("xcheck: FAIL, unknown control outputs after reset");
    else if (frame_starts < 2 || !pixels_checked)
      $display("xcheck: FAIL, the output never started a frame");
    else if (received != REPLY_BYTES || reply !== EXPECTED)
      $display("xcheck: FAIL, USB replies %0d bytes, not the %0d expected", received, REPLY_BYTES);
    else
      $display("xcheck: PASS");
    $finish;
  end

endmodule
