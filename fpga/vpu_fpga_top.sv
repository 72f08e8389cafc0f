// Board shell of the LFE5U-85F prototype around the subsystem top.
module vpu_fpga_top (
  // CLOCK AND RESET
  input  logic        ref_clk,          // 27 MHz board reference
  input  logic        reset_n,

  // VIDEO IN
  input  logic        vin_clk,
  input  logic [19:0] vin_data,

  // VIDEO OUT
  output logic        vout_pixel_clk,   // 148.5 MHz, one pixel a cycle
  output logic [19:0] vout_data,

  // SDRAM A
  output logic        sda_clk,
  output logic        sda_cke,
  output logic        sda_cs_n,
  output logic        sda_ras_n,
  output logic        sda_cas_n,
  output logic        sda_we_n,
  output logic [1:0]  sda_ba,
  output logic [12:0] sda_addr,
  output logic [3:0]  sda_dqm,
  inout  wire  [31:0] sda_dq,

  // SDRAM B
  output logic        sdb_clk,
  output logic        sdb_cke,
  output logic        sdb_cs_n,
  output logic        sdb_ras_n,
  output logic        sdb_cas_n,
  output logic        sdb_we_n,
  output logic [1:0]  sdb_ba,
  output logic [12:0] sdb_addr,
  output logic [3:0]  sdb_dqm,
  inout  wire  [31:0] sdb_dq,

  // USB FIFO BRIDGE
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  // I2C
  inout  wire         i2c_scl,
  inout  wire         i2c_sda
);

  // SDRAM clock phase in VCO cycles, each 90 degrees of the 135 MHz clock,
  // counted with the divider's own offset of DIV - 1 = 3. Six makes the
  // forwarded clocks lag by three quarters of a cycle, so they lead mem_clk by
  // 90 degrees. The command hold needs this lead, so reads are moved by the
  // DQ delay and not by the phase.
  localparam int SDRAM_CLOCK_CPHASE = 6;

  // Read data passes the DQ input delay and is taken at CL + 2, one clock
  // later than in silicon, so the shell sets the controller's read delay.
  localparam int SDRAM_READ_DELAY = 5;
  localparam int SDRAM_DQ_DELAY_TAPS = 127;   // the longest fixed delay

  // PLL_SYS
  logic mem_clk;
  logic sda_clk_shifted;
  logic sdb_clk_shifted;
  logic core_clk;
  logic sys_lock;

  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(4),   .CLKOP_CPHASE(3),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(4),   .CLKOS_CPHASE(SDRAM_CLOCK_CPHASE),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4),  .CLKOS2_CPHASE(SDRAM_CLOCK_CPHASE), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(10), .CLKOS3_CPHASE(9), .CLKOS3_FPHASE(0)
  ) pll_sys (
    .CLKI(ref_clk), .CLKFB(mem_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(mem_clk), .CLKOS(sda_clk_shifted), .CLKOS2(sdb_clk_shifted), .CLKOS3(core_clk),
    .LOCK(sys_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // PLL_VID
  // The reference is divided by 2 ahead of the phase detector because
  // 148.5 MHz is 5.5 times 27 MHz and the feedback divider is an integer.
  logic vid_clk_fast;
  logic vid_clk_aligned;
  logic vid_lock;

  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(2), .CLKFB_DIV(11), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0)
  ) pll_vid (
    .CLKI(ref_clk), .CLKFB(vid_clk_fast), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(vid_clk_fast), .CLKOS(vid_clk_aligned), .CLKOS2(), .CLKOS3(),
    .LOCK(vid_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // POWER-ON RESET
  logic arst_n;
  assign arst_n = reset_n & sys_lock & vid_lock;

  // INPUT DELAYS
  // Video in and the USB bridge are clocked straight from their pins, so
  // every data and flag input passes a fixed delay to meet hold. The delays
  // are given as tap counts, because synthesis writes the default DEL_VALUE
  // of 0 on every DELAYG and nextpnr lets it override the taps of DEL_MODE,
  // which left SCLK_ZEROHOLD with no delay at all. Video in takes the 59 taps
  // of SCLK_ZEROHOLD. The USB inputs end in I/O registers and take the
  // longest delay, which their 16.7 ns cycle has room for.
  localparam int VIDEO_IN_DELAY_TAPS = 59;
  localparam int USB_DELAY_TAPS      = 127;

  logic [19:0] vin_data_delayed;
  logic [7:0]  usb_d_pin;
  logic [7:0]  usb_d_delayed;
  logic        usb_rxf_n_delayed;
  logic        usb_txe_n_delayed;

  for (genvar i = 0; i < 20; i++) begin : g_vin_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(VIDEO_IN_DELAY_TAPS)) delay (.A(vin_data[i]), .Z(vin_data_delayed[i]));
  end

  for (genvar i = 0; i < 8; i++) begin : g_usb_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(USB_DELAY_TAPS)) delay (.A(usb_d_pin[i]), .Z(usb_d_delayed[i]));
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(USB_DELAY_TAPS)) usb_rxf_delay (.A(usb_rxf_n), .Z(usb_rxf_n_delayed));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(USB_DELAY_TAPS)) usb_txe_delay (.A(usb_txe_n), .Z(usb_txe_n_delayed));

  // SUBSYSTEM
  logic        vout_clk;
  logic [19:0] vout_pix0;
  logic [19:0] vout_pix1;
  logic [31:0] sda_dq_out, sda_dq_in;
  logic [31:0] sdb_dq_out, sdb_dq_in;
  logic        sda_dq_oe, sdb_dq_oe;
  logic [7:0]  usb_d_out;
  logic        usb_d_oe;
  logic        i2c_scl_in, i2c_sda_in;
  logic        i2c_scl_oe, i2c_sda_oe;

  vpu_top #(
    .H_ACTIVE(1920), .V_ACTIVE(1080), .H_TOTAL(2200), .H_TOTAL_50(2640), .V_TOTAL(1125), .V_START(42),
    .INIT_CYCLES(13500), .REFRESH_CYCLES(768),
    .LOSS_CYCLES(128), .RETURN_CYCLES(256), .REG_TIMEOUT(1024),
    .SDRAM_READ_DELAY(SDRAM_READ_DELAY)
  ) vpu (
    .cap_clk(vin_clk), .core_clk(core_clk), .mem_clk(mem_clk),
    .out_clk_fast(vid_clk_fast), .out_clk_aligned(vid_clk_aligned), .host_clk(usb_clk),
    .arst_n(arst_n),
    .vin_data(vin_data_delayed),
    .vout_clk(vout_clk), .vout_pix0(vout_pix0), .vout_pix1(vout_pix1),
    .sda_cs_n(sda_cs_n), .sda_ras_n(sda_ras_n), .sda_cas_n(sda_cas_n), .sda_we_n(sda_we_n),
    .sda_cke(sda_cke), .sda_ba(sda_ba), .sda_addr(sda_addr), .sda_dqm(sda_dqm),
    .sda_dq_out(sda_dq_out), .sda_dq_oe(sda_dq_oe), .sda_dq_in(sda_dq_in),
    .sdb_cs_n(sdb_cs_n), .sdb_ras_n(sdb_ras_n), .sdb_cas_n(sdb_cas_n), .sdb_we_n(sdb_we_n),
    .sdb_cke(sdb_cke), .sdb_ba(sdb_ba), .sdb_addr(sdb_addr), .sdb_dqm(sdb_dqm),
    .sdb_dq_out(sdb_dq_out), .sdb_dq_oe(sdb_dq_oe), .sdb_dq_in(sdb_dq_in),
    .usb_d_in(usb_d_delayed), .usb_d_out(usb_d_out), .usb_d_oe(usb_d_oe),
    .usb_rxf_n(usb_rxf_n_delayed), .usb_txe_n(usb_txe_n_delayed),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .i2c_scl_in(i2c_scl_in), .i2c_sda_in(i2c_sda_in),
    .i2c_scl_oe(i2c_scl_oe), .i2c_sda_oe(i2c_sda_oe));

  // VIDEO OUT SERIALIZER
  // Pixel 0 leaves in the first half of vout_clk and pixel 1 in the second.
  for (genvar i = 0; i < 20; i++) begin : g_vout_ddr
    ODDRX1F ddr (.SCLK(vout_clk), .RST(1'b0), .D0(vout_pix0[i]), .D1(vout_pix1[i]), .Q(vout_data[i]));
  end

  // The forwarded clock is sent inverted so that its rising edge falls in
  // the middle of each pixel rather than on the data transition.
  ODDRX1F vout_clock_ddr (.SCLK(vid_clk_fast), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(vout_pixel_clk));

  // SDRAM CLOCKS
  ODDRX1F sda_clock_ddr (.SCLK(sda_clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sda_clk));
  ODDRX1F sdb_clock_ddr (.SCLK(sdb_clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdb_clk));

  // SDRAM DATA
  // The flow places the controller's DQ registers in these I/O cells, with a
  // copy of the inverted enable in each pin's tristate register.
  logic [31:0] sda_dq_pin, sdb_dq_pin;

  for (genvar i = 0; i < 32; i++) begin : g_sdram_dq
    BB sda_buffer (.I(sda_dq_out[i]), .T(!sda_dq_oe), .O(sda_dq_pin[i]), .B(sda_dq[i]));
    BB sdb_buffer (.I(sdb_dq_out[i]), .T(!sdb_dq_oe), .O(sdb_dq_pin[i]), .B(sdb_dq[i]));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(SDRAM_DQ_DELAY_TAPS)) sda_delay (.A(sda_dq_pin[i]), .Z(sda_dq_in[i]));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(SDRAM_DQ_DELAY_TAPS)) sdb_delay (.A(sdb_dq_pin[i]), .Z(sdb_dq_in[i]));
  end

  // USB DATA
  for (genvar i = 0; i < 8; i++) begin : g_usb_data
    BB buffer (.I(usb_d_out[i]), .T(!usb_d_oe), .O(usb_d_pin[i]), .B(usb_d[i]));
  end

  // I2C OPEN DRAIN
  BB i2c_scl_buffer (.I(1'b0), .T(!i2c_scl_oe), .O(i2c_scl_in), .B(i2c_scl));
  BB i2c_sda_buffer (.I(1'b0), .T(!i2c_sda_oe), .O(i2c_sda_in), .B(i2c_sda));

endmodule
