// Video subsystem top: capture, field store, deinterlacer, frame store and output.
module vpu_top #(
  parameter int H_ACTIVE       = 1920,
  parameter int V_ACTIVE       = 1080,
  parameter int H_TOTAL        = 2200,   // samples a line, 60 Hz
  parameter int H_TOTAL_50     = 2640,   // samples a line, 50 Hz
  parameter int V_TOTAL        = 1125,
  parameter int V_START        = 42,
  parameter int INIT_CYCLES    = 13500,
  parameter int REFRESH_CYCLES = 768,
  parameter int LOSS_CYCLES    = 128,
  parameter int RETURN_CYCLES  = 256,
  parameter int REG_TIMEOUT    = 1024,
  parameter int SDRAM_READ_DELAY = 4     // READ at the pins to the controller's capture, CL + 1
) (
  input  logic        cap_clk,
  input  logic        core_clk,
  input  logic        mem_clk,
  input  logic        out_clk_fast,
  input  logic        out_clk_aligned,
  input  logic        host_clk,
  input  logic        arst_n,

  input  logic [19:0] vin_data,
  output logic        vout_clk,
  output logic [19:0] vout_pix0,
  output logic [19:0] vout_pix1,

  output logic        sda_cs_n,
  output logic        sda_ras_n,
  output logic        sda_cas_n,
  output logic        sda_we_n,
  output logic        sda_cke,
  output logic [1:0]  sda_ba,
  output logic [12:0] sda_addr,
  output logic [3:0]  sda_dqm,
  output logic [31:0] sda_dq_out,
  output logic        sda_dq_oe,
  input  logic [31:0] sda_dq_in,

  output logic        sdb_cs_n,
  output logic        sdb_ras_n,
  output logic        sdb_cas_n,
  output logic        sdb_we_n,
  output logic        sdb_cke,
  output logic [1:0]  sdb_ba,
  output logic [12:0] sdb_addr,
  output logic [3:0]  sdb_dqm,
  output logic [31:0] sdb_dq_out,
  output logic        sdb_dq_oe,
  input  logic [31:0] sdb_dq_in,

  input  logic [7:0]  usb_d_in,
  output logic [7:0]  usb_d_out,
  output logic        usb_d_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  input  logic        i2c_scl_in,
  input  logic        i2c_sda_in,
  output logic        i2c_scl_oe,
  output logic        i2c_sda_oe
);

  // Unused FIFO levels, scratch registers and the sides of the port arrays
  // that a client does not use are left open here on purpose.
  /* verilator lint_off PINCONNECTEMPTY */
  /* verilator lint_off UNUSEDSIGNAL */

  // OUTPUT CLOCK

  logic out_clk;

  vpu_clk_div2 output_divider (
    .clk_fast   (out_clk_fast),
    .clk_aligned(out_clk_aligned),
    .clk_out    (out_clk)
  );

  assign vout_clk = out_clk;

  // RESETS

  logic [3:0] soft_reset;                 // capture, memory, core, output
  logic       cap_hold;
  logic       cap_por_n, cap_rst_n, cap_count_rst_n, mem_rst_n, core_rst_n, out_rst_n, host_rst_n;
  logic       mem_por_n, mem_por_b_n, core_por_n, out_por_n;

  vpu_reset_sync cap_por_sync  (.clk(cap_clk),  .arst_n(arst_n),                                 .rst_n(cap_por_n));
  vpu_reset_sync cap_rst_sync  (.clk(cap_clk),  .arst_n(arst_n & ~soft_reset[0] & ~cap_hold),    .rst_n(cap_rst_n));
  vpu_reset_sync cap_count_rst_sync (.clk(cap_clk), .arst_n(arst_n & ~soft_reset[0]),            .rst_n(cap_count_rst_n));
  vpu_reset_sync mem_rst_sync  (.clk(mem_clk),  .arst_n(arst_n & ~soft_reset[1]),                .rst_n(mem_rst_n));
  vpu_reset_sync core_rst_sync (.clk(core_clk), .arst_n(arst_n & ~soft_reset[2]),                .rst_n(core_rst_n));
  vpu_reset_sync out_rst_sync  (.clk(out_clk),  .arst_n(arst_n & ~soft_reset[3]),                .rst_n(out_rst_n));
  vpu_reset_sync host_rst_sync (.clk(host_clk), .arst_n(arst_n),                                 .rst_n(host_rst_n));

  // The clear handshake of every dual-clock FIFO side takes the power-on
  // reset of its own domain, so that a domain reset cannot cut a handshake
  // short. The host reset is power-on only and serves as its own.
  vpu_reset_sync mem_por_sync  (.clk(mem_clk),  .arst_n(arst_n),                                 .rst_n(mem_por_n));
  vpu_reset_sync core_por_sync (.clk(core_clk), .arst_n(arst_n),                                 .rst_n(core_por_n));
  vpu_reset_sync out_por_sync  (.clk(out_clk),  .arst_n(arst_n),                                 .rst_n(out_por_n));

  // The bridges of channel B take the memory power-on reset from a copy of
  // their own, which can sit by the right edge, because one net through its
  // inverter in the centre of the device missed the memory clock.
  vpu_reset_sync mem_por_b_sync (.clk(mem_clk), .arst_n(arst_n),                                 .rst_n(mem_por_b_n));

  // The SDRAM pin registers of each channel take the memory reset again
  // through a synchronizer of their own, which can sit by their edge,
  // because one reset net from the centre could not reach both edges of the
  // device in a clock. They are released two clocks after the channel.
  logic sda_pins_rst_n, sdb_pins_rst_n;

  vpu_reset_sync sda_pins_rst_sync (.clk(mem_clk), .arst_n(mem_rst_n), .rst_n(sda_pins_rst_n));
  vpu_reset_sync sdb_pins_rst_sync (.clk(mem_clk), .arst_n(mem_rst_n), .rst_n(sdb_pins_rst_n));

  // CHANNEL PORT ARRAYS

  localparam int NA = 6;
  localparam int NB = 3;

  logic [NA-1:0]    a_cmd_valid, a_cmd_write, a_cmd_pop, a_wr_pop, a_rd_push, a_port_open, a_burst_busy, a_wr_done;
  logic [NA*24-1:0] a_cmd_addr;
  logic [NA*9-1:0]  a_cmd_len;
  logic [NA*11-1:0] a_wr_count, a_rd_space;
  logic [NA*32-1:0] a_wr_data;
  logic [31:0]      a_rd_data;

  logic [NB-1:0]    b_cmd_valid, b_cmd_write, b_cmd_pop, b_wr_pop, b_rd_push, b_port_open, b_burst_busy, b_wr_done;
  logic [NB*24-1:0] b_cmd_addr;
  logic [NB*9-1:0]  b_cmd_len;
  logic [NB*11-1:0] b_wr_count, b_rd_space;
  logic [NB*32-1:0] b_wr_data;
  logic [31:0]      b_rd_data;

  // CLIENT SIDES

  // Channel A: 0 field writer, 1 F0, 2 F-1 and F-2, 3 history, 4 graphics, 5 host
  // Channel B: 0 frame reader, 1 frame writer, 2 host
  logic [NA-1:0]    ac_cmd_valid, ac_cmd_ready, ac_cmd_write, ac_wr_valid, ac_wr_ready;
  logic [NA-1:0]    ac_rd_valid, ac_rd_ready, ac_port_open, ac_far_reset, ac_wr_ack;
  logic [NA*24-1:0] ac_cmd_addr;
  logic [NA*9-1:0]  ac_cmd_len;
  logic [NA*32-1:0] ac_wr_data, ac_rd_data;

  logic [NB-1:0]    bc_cmd_valid, bc_cmd_ready, bc_cmd_write, bc_wr_valid, bc_wr_ready;
  logic [NB-1:0]    bc_rd_valid, bc_rd_ready, bc_port_open, bc_far_reset, bc_wr_ack;
  logic [NB*24-1:0] bc_cmd_addr;
  logic [NB*9-1:0]  bc_cmd_len;
  logic [NB*32-1:0] bc_wr_data, bc_rd_data;

  // PORT BRIDGES

  logic [NA-1:0] a_client_clk, a_client_por_n, a_client_rst_n;
  logic [NB-1:0] b_client_clk, b_client_por_n, b_client_rst_n;

  assign a_client_clk   = {host_clk,   core_clk,   core_clk,   core_clk,   core_clk,   mem_clk};
  assign a_client_por_n = {host_rst_n, core_por_n, core_por_n, core_por_n, core_por_n, mem_por_n};
  assign a_client_rst_n = {host_rst_n, core_rst_n, core_rst_n, core_rst_n, core_rst_n, mem_rst_n};
  assign b_client_clk   = {host_clk,   core_clk,   out_clk};
  assign b_client_por_n = {host_rst_n, core_por_n, out_por_n};
  assign b_client_rst_n = {host_rst_n, core_rst_n, out_rst_n};

  localparam bit [NA-1:0] A_HAS_WR = 6'b101001;
  localparam bit [NA-1:0] A_HAS_RD = 6'b111110;
  localparam bit [NB-1:0] B_HAS_WR = 3'b110;
  localparam bit [NB-1:0] B_HAS_RD = 3'b101;

  for (genvar port = 0; port < NA; port++) begin : g_bridge_a
    mem_port_bridge #(
      .HAS_WR(A_HAS_WR[port]),
      .HAS_RD(A_HAS_RD[port])
    ) bridge (
      .clk          (a_client_clk[port]),
      .por_n        (a_client_por_n[port]),
      .rst_n        (a_client_rst_n[port]),
      .cmd_valid    (ac_cmd_valid[port]),
      .cmd_ready    (ac_cmd_ready[port]),
      .cmd_write    (ac_cmd_write[port]),
      .cmd_addr     (ac_cmd_addr[port*24 +: 24]),
      .cmd_len      (ac_cmd_len[port*9 +: 9]),
      .wr_valid     (ac_wr_valid[port]),
      .wr_ready     (ac_wr_ready[port]),
      .wr_data      (ac_wr_data[port*32 +: 32]),
      .rd_valid     (ac_rd_valid[port]),
      .rd_ready     (ac_rd_ready[port]),
      .rd_data      (ac_rd_data[port*32 +: 32]),
      .port_open    (ac_port_open[port]),
      .far_reset    (ac_far_reset[port]),
      .wr_ack       (ac_wr_ack[port]),
      .m_clk        (mem_clk),
      .m_por_n      (mem_por_n),
      .m_rst_n      (mem_rst_n),
      .m_cmd_valid  (a_cmd_valid[port]),
      .m_cmd_write  (a_cmd_write[port]),
      .m_cmd_addr   (a_cmd_addr[port*24 +: 24]),
      .m_cmd_len    (a_cmd_len[port*9 +: 9]),
      .m_cmd_pop    (a_cmd_pop[port]),
      .m_wr_count   (a_wr_count[port*11 +: 11]),
      .m_wr_pop     (a_wr_pop[port]),
      .m_wr_data    (a_wr_data[port*32 +: 32]),
      .m_rd_space   (a_rd_space[port*11 +: 11]),
      .m_rd_push    (a_rd_push[port]),
      .m_rd_data    (a_rd_data),
      .m_port_open  (a_port_open[port]),
      .m_burst_busy (a_burst_busy[port]),
      .m_wr_done    (a_wr_done[port])
    );
  end

  for (genvar port = 0; port < NB; port++) begin : g_bridge_b
    mem_port_bridge #(
      .RD_DEPTH (port == 0 ? 1024 : 512),
      .HAS_WR   (B_HAS_WR[port]),
      .HAS_RD   (B_HAS_RD[port]),
      .CLOSE_NOW(port == 0)
    ) bridge (
      .clk          (b_client_clk[port]),
      .por_n        (b_client_por_n[port]),
      .rst_n        (b_client_rst_n[port]),
      .cmd_valid    (bc_cmd_valid[port]),
      .cmd_ready    (bc_cmd_ready[port]),
      .cmd_write    (bc_cmd_write[port]),
      .cmd_addr     (bc_cmd_addr[port*24 +: 24]),
      .cmd_len      (bc_cmd_len[port*9 +: 9]),
      .wr_valid     (bc_wr_valid[port]),
      .wr_ready     (bc_wr_ready[port]),
      .wr_data      (bc_wr_data[port*32 +: 32]),
      .rd_valid     (bc_rd_valid[port]),
      .rd_ready     (bc_rd_ready[port]),
      .rd_data      (bc_rd_data[port*32 +: 32]),
      .port_open    (bc_port_open[port]),
      .far_reset    (bc_far_reset[port]),
      .wr_ack       (bc_wr_ack[port]),
      .m_clk        (mem_clk),
      .m_por_n      (mem_por_b_n),
      .m_rst_n      (mem_rst_n),
      .m_cmd_valid  (b_cmd_valid[port]),
      .m_cmd_write  (b_cmd_write[port]),
      .m_cmd_addr   (b_cmd_addr[port*24 +: 24]),
      .m_cmd_len    (b_cmd_len[port*9 +: 9]),
      .m_cmd_pop    (b_cmd_pop[port]),
      .m_wr_count   (b_wr_count[port*11 +: 11]),
      .m_wr_pop     (b_wr_pop[port]),
      .m_wr_data    (b_wr_data[port*32 +: 32]),
      .m_rd_space   (b_rd_space[port*11 +: 11]),
      .m_rd_push    (b_rd_push[port]),
      .m_rd_data    (b_rd_data),
      .m_port_open  (b_port_open[port]),
      .m_burst_busy (b_burst_busy[port]),
      .m_wr_done    (b_wr_done[port])
    );
  end

  // SDRAM CHANNELS

  logic init_done_a, init_done_b, ev_refresh_a, ev_refresh_b;
  logic [3:0]  a_probe_cmd, b_probe_cmd;
  logic [1:0]  a_probe_ba, b_probe_ba;
  logic [12:0] a_probe_addr, b_probe_addr;

  mem_channel #(
    .NPORTS        (NA),
    .INIT_CYCLES   (INIT_CYCLES),
    .REFRESH_CYCLES(REFRESH_CYCLES),
    .READ_DELAY    (SDRAM_READ_DELAY)
  ) channel_a (
    .clk          (mem_clk),
    .rst_n        (mem_rst_n),
    .pins_rst_n   (sda_pins_rst_n),
    .p_cmd_valid  (a_cmd_valid),
    .p_cmd_write  (a_cmd_write),
    .p_cmd_addr   (a_cmd_addr),
    .p_cmd_len    (a_cmd_len),
    .p_cmd_pop    (a_cmd_pop),
    .p_wr_count   (a_wr_count),
    .p_wr_pop     (a_wr_pop),
    .p_wr_data    (a_wr_data),
    .p_rd_space   (a_rd_space),
    .p_rd_push    (a_rd_push),
    .p_rd_data    (a_rd_data),
    .p_port_open  (a_port_open),
    .p_burst_busy (a_burst_busy),
    .p_wr_done    (a_wr_done),
    .cs_n         (sda_cs_n),
    .ras_n        (sda_ras_n),
    .cas_n        (sda_cas_n),
    .we_n         (sda_we_n),
    .cke          (sda_cke),
    .ba           (sda_ba),
    .addr         (sda_addr),
    .dqm          (sda_dqm),
    .dq_out       (sda_dq_out),
    .dq_oe        (sda_dq_oe),
    .dq_in        (sda_dq_in),
    .init_done    (init_done_a),
    .ev_refresh   (ev_refresh_a),
    .probe_cmd    (a_probe_cmd),
    .probe_ba     (a_probe_ba),
    .probe_addr   (a_probe_addr)
  );

  mem_channel #(
    .NPORTS        (NB),
    .INIT_CYCLES   (INIT_CYCLES),
    .REFRESH_CYCLES(REFRESH_CYCLES),
    .READ_DELAY    (SDRAM_READ_DELAY)
  ) channel_b (
    .clk          (mem_clk),
    .rst_n        (mem_rst_n),
    .pins_rst_n   (sdb_pins_rst_n),
    .p_cmd_valid  (b_cmd_valid),
    .p_cmd_write  (b_cmd_write),
    .p_cmd_addr   (b_cmd_addr),
    .p_cmd_len    (b_cmd_len),
    .p_cmd_pop    (b_cmd_pop),
    .p_wr_count   (b_wr_count),
    .p_wr_pop     (b_wr_pop),
    .p_wr_data    (b_wr_data),
    .p_rd_space   (b_rd_space),
    .p_rd_push    (b_rd_push),
    .p_rd_data    (b_rd_data),
    .p_port_open  (b_port_open),
    .p_burst_busy (b_burst_busy),
    .p_wr_done    (b_wr_done),
    .cs_n         (sdb_cs_n),
    .ras_n        (sdb_ras_n),
    .cas_n        (sdb_cas_n),
    .we_n         (sdb_we_n),
    .cke          (sdb_cke),
    .ba           (sdb_ba),
    .addr         (sdb_addr),
    .dqm          (sdb_dqm),
    .dq_out       (sdb_dq_out),
    .dq_oe        (sdb_dq_oe),
    .dq_in        (sdb_dq_in),
    .init_done    (init_done_b),
    .ev_refresh   (ev_refresh_b),
    .probe_cmd    (b_probe_cmd),
    .probe_ba     (b_probe_ba),
    .probe_addr   (b_probe_addr)
  );

  // CAPTURE

  logic        cap_wr_en, cap_full, cap_w_open, cap_w_far_reset;
  logic [33:0] cap_wr_data;
  logic [9:0]  cap_wr_count;
  logic        presence_toggle;
  logic        cap_locked, cap_last_parity, cap_last_progressive;
  logic        ev_fields, ev_trs_errors, ev_line_errors, ev_field_errors, ev_overflows;
  logic [11:0] cap_line_length;
  logic [1:0]  cap_line_family;
  logic [3:0]  cap_probe_trs;

  capture_rx #(
    .H_ACTIVE(H_ACTIVE),
    .V_ACTIVE(V_ACTIVE),
    .LINE_60 (H_TOTAL),
    .LINE_50 (H_TOTAL_50)
  ) capture (
    .clk             (cap_clk),
    .rst_n           (cap_rst_n),
    .por_n           (cap_por_n),
    .vin_data        (vin_data),
    .fifo_wr_en      (cap_wr_en),
    .fifo_wr_data    (cap_wr_data),
    .fifo_full       (cap_full),
    .fifo_open       (cap_w_open),
    .presence_toggle (presence_toggle),
    .locked          (cap_locked),
    .last_parity     (cap_last_parity),
    .last_progressive(cap_last_progressive),
    .ev_fields       (ev_fields),
    .ev_trs_errors   (ev_trs_errors),
    .ev_line_errors  (ev_line_errors),
    .ev_field_errors (ev_field_errors),
    .ev_overflows    (ev_overflows),
    .line_length     (cap_line_length),
    .line_family     (cap_line_family),
    .probe_trs       (cap_probe_trs)
  );

  logic        capq_rd_en, capq_empty, capq_r_open, capq_r_far_reset;
  logic [33:0] capq_rd_data;
  logic [9:0]  capq_rd_count;

  vpu_dcfifo #(
    .WIDTH(34),
    .DEPTH(512)
  ) capture_fifo (
    .wclk        (cap_clk),
    .w_por_n     (cap_por_n),
    .wrst_n      (cap_rst_n),
    .w_hold      (1'b0),
    .wr_en       (cap_wr_en),
    .wr_data     (cap_wr_data),
    .wr_full     (cap_full),
    .wr_count    (cap_wr_count),
    .w_open      (cap_w_open),
    .w_far_reset (cap_w_far_reset),
    .rclk        (mem_clk),
    .r_por_n     (mem_por_n),
    .rrst_n      (mem_rst_n),
    .r_hold      (1'b0),
    .rd_en       (capq_rd_en),
    .rd_data     (capq_rd_data),
    .rd_empty    (capq_empty),
    .rd_count    (capq_rd_count),
    .r_open      (capq_r_open),
    .r_far_reset (capq_r_far_reset)
  );

  // FIELD RING MESSAGES

  logic        ring_up_wr_en, ring_up_full, ring_up_w_open, ring_up_w_far_reset;
  logic [31:0] ring_up_wr_data;
  logic        ring_up_rd_en, ring_up_empty, ring_up_r_open, ring_up_r_far_reset;
  logic [31:0] ring_up_rd_data;
  logic        ring_dn_wr_en, ring_dn_full, ring_dn_w_open, ring_dn_w_far_reset;
  logic [31:0] ring_dn_wr_data;
  logic        ring_dn_rd_en, ring_dn_empty, ring_dn_r_open, ring_dn_r_far_reset;
  logic [31:0] ring_dn_rd_data;

  vpu_dcfifo #(.WIDTH(32), .DEPTH(4), .USE_RAM(1'b0)) ring_up_fifo (
    .wclk(mem_clk),  .w_por_n(mem_por_n),  .wrst_n(mem_rst_n),  .w_hold(1'b0),
    .wr_en(ring_up_wr_en), .wr_data(ring_up_wr_data), .wr_full(ring_up_full), .wr_count(),
    .w_open(ring_up_w_open), .w_far_reset(ring_up_w_far_reset),
    .rclk(core_clk), .r_por_n(core_por_n), .rrst_n(core_rst_n), .r_hold(1'b0),
    .rd_en(ring_up_rd_en), .rd_data(ring_up_rd_data), .rd_empty(ring_up_empty), .rd_count(),
    .r_open(ring_up_r_open), .r_far_reset(ring_up_r_far_reset)
  );

  vpu_dcfifo #(.WIDTH(32), .DEPTH(4), .USE_RAM(1'b0)) ring_dn_fifo (
    .wclk(core_clk), .w_por_n(core_por_n), .wrst_n(core_rst_n), .w_hold(1'b0),
    .wr_en(ring_dn_wr_en), .wr_data(ring_dn_wr_data), .wr_full(ring_dn_full), .wr_count(),
    .w_open(ring_dn_w_open), .w_far_reset(ring_dn_w_far_reset),
    .rclk(mem_clk),  .r_por_n(mem_por_n),  .rrst_n(mem_rst_n),  .r_hold(1'b0),
    .rd_en(ring_dn_rd_en), .rd_data(ring_dn_rd_data), .rd_empty(ring_dn_empty), .rd_count(),
    .r_open(ring_dn_r_open), .r_far_reset(ring_dn_r_far_reset)
  );

  // FIELD WRITER

  logic       ev_fw_fields, ev_fw_dropped;
  logic [2:0] fw_probe_slot;
  logic       fw_probe_have_slot;

  field_writer #(
    .H_ACTIVE(H_ACTIVE),
    .V_ACTIVE(V_ACTIVE)
  ) writer (
    .clk                (mem_clk),
    .rst_n              (mem_rst_n),
    .rd_en              (capq_rd_en),
    .rd_data            (capq_rd_data),
    .rd_empty           (capq_empty),
    .r_open             (capq_r_open),
    .r_far_reset        (capq_r_far_reset),
    .cmd_valid          (ac_cmd_valid[0]),
    .cmd_ready          (ac_cmd_ready[0]),
    .cmd_write          (ac_cmd_write[0]),
    .cmd_addr           (ac_cmd_addr[0 +: 24]),
    .cmd_len            (ac_cmd_len[0 +: 9]),
    .wr_valid           (ac_wr_valid[0]),
    .wr_ready           (ac_wr_ready[0]),
    .wr_data            (ac_wr_data[0 +: 32]),
    .port_open          (ac_port_open[0]),
    .far_reset          (ac_far_reset[0]),
    .wr_ack             (ac_wr_ack[0]),
    .msg_out_wr_en      (ring_up_wr_en),
    .msg_out_wr_data    (ring_up_wr_data),
    .msg_out_wr_full    (ring_up_full),
    .msg_out_w_open     (ring_up_w_open),
    .msg_out_w_far_reset(ring_up_w_far_reset),
    .msg_in_rd_en       (ring_dn_rd_en),
    .msg_in_rd_data     (ring_dn_rd_data),
    .msg_in_rd_empty    (ring_dn_empty),
    .msg_in_r_open      (ring_dn_r_open),
    .msg_in_r_far_reset (ring_dn_r_far_reset),
    .ev_fw_fields       (ev_fw_fields),
    .ev_fw_dropped      (ev_fw_dropped),
    .probe_slot         (fw_probe_slot),
    .probe_have_slot    (fw_probe_have_slot)
  );

  assign ac_rd_ready[0] = 1'b0;

  // TRIPLE BUFFER MESSAGES

  logic        tb_up_wr_en, tb_up_full, tb_up_w_open, tb_up_w_far_reset;
  logic [31:0] tb_up_wr_data;
  logic        tb_up_rd_en, tb_up_empty, tb_up_r_open, tb_up_r_far_reset;
  logic [31:0] tb_up_rd_data;
  logic        tb_dn_wr_en, tb_dn_full, tb_dn_w_open, tb_dn_w_far_reset;
  logic [31:0] tb_dn_wr_data;
  logic        tb_dn_rd_en, tb_dn_empty, tb_dn_r_open, tb_dn_r_far_reset;
  logic [31:0] tb_dn_rd_data;

  vpu_dcfifo #(.WIDTH(32), .DEPTH(4), .USE_RAM(1'b0)) tb_up_fifo (
    .wclk(core_clk), .w_por_n(core_por_n), .wrst_n(core_rst_n), .w_hold(1'b0),
    .wr_en(tb_up_wr_en), .wr_data(tb_up_wr_data), .wr_full(tb_up_full), .wr_count(),
    .w_open(tb_up_w_open), .w_far_reset(tb_up_w_far_reset),
    .rclk(out_clk),  .r_por_n(out_por_n),  .rrst_n(out_rst_n),  .r_hold(1'b0),
    .rd_en(tb_up_rd_en), .rd_data(tb_up_rd_data), .rd_empty(tb_up_empty), .rd_count(),
    .r_open(tb_up_r_open), .r_far_reset(tb_up_r_far_reset)
  );

  vpu_dcfifo #(.WIDTH(32), .DEPTH(4), .USE_RAM(1'b0)) tb_dn_fifo (
    .wclk(out_clk),  .w_por_n(out_por_n),  .wrst_n(out_rst_n),  .w_hold(1'b0),
    .wr_en(tb_dn_wr_en), .wr_data(tb_dn_wr_data), .wr_full(tb_dn_full), .wr_count(),
    .w_open(tb_dn_w_open), .w_far_reset(tb_dn_w_far_reset),
    .rclk(core_clk), .r_por_n(core_por_n), .rrst_n(core_rst_n), .r_hold(1'b0),
    .rd_en(tb_dn_rd_en), .rd_data(tb_dn_rd_data), .rd_empty(tb_dn_empty), .rd_count(),
    .r_open(tb_dn_r_open), .r_far_reset(tb_dn_r_far_reset)
  );

  // LOCAL REGISTER BUSES, one for each domain behind its slave

  logic [3:0]  local_wr, local_rd, local_err;
  logic [11:0] local_addr [4];
  logic [31:0] local_wdata [4];
  logic [31:0] local_rdata [4];

  // CORE CONTROL

  logic        job_start, job_parity, job_hist_valid, job_hist_write, job_abort, job_done, job_hist_written;
  logic [1:0]  job_mode;
  logic [23:0] job_f0_base, job_f1_base, job_f2_base, job_hist_base, job_buf_base;
  logic [1:0]  job_di_mode;
  logic [15:0] job_weights;
  logic [11:0] job_coring;
  logic [7:0]  job_gain;
  logic [6:0]  job_vtap;
  logic [9:0]  job_edge;
  logic        input_lost, layer_written;
  logic        cfg_core_control;
  logic [1:0]  cfg_di_mode;
  logic [15:0] cfg_di_weights;
  logic [11:0] cfg_di_coring;
  logic [7:0]  cfg_di_gain;
  logic [6:0]  cfg_di_vtap;
  logic [9:0]  cfg_di_edge;
  logic        core_input_lost, core_job_running, core_stale;
  logic [1:0]  core_hist_valid;
  logic        ev_jobs, ev_jobs_abandoned, ev_loss_events;
  logic [31:0] core_last_job;

  core_ctrl #(
    .H_ACTIVE     (H_ACTIVE),
    .V_ACTIVE     (V_ACTIVE),
    .LOSS_CYCLES  (LOSS_CYCLES),
    .RETURN_CYCLES(RETURN_CYCLES)
  ) control (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .presence_toggle     (presence_toggle),
    .cap_hold            (cap_hold),
    .input_lost          (input_lost),
    .ring_in_rd_en       (ring_up_rd_en),
    .ring_in_rd_data     (ring_up_rd_data),
    .ring_in_rd_empty    (ring_up_empty),
    .ring_in_r_open      (ring_up_r_open),
    .ring_in_r_far_reset (ring_up_r_far_reset),
    .ring_out_wr_en      (ring_dn_wr_en),
    .ring_out_wr_data    (ring_dn_wr_data),
    .ring_out_wr_full    (ring_dn_full),
    .ring_out_w_open     (ring_dn_w_open),
    .ring_out_w_far_reset(ring_dn_w_far_reset),
    .tb_out_wr_en        (tb_up_wr_en),
    .tb_out_wr_data      (tb_up_wr_data),
    .tb_out_wr_full      (tb_up_full),
    .tb_out_w_open       (tb_up_w_open),
    .tb_out_w_far_reset  (tb_up_w_far_reset),
    .tb_in_rd_en         (tb_dn_rd_en),
    .tb_in_rd_data       (tb_dn_rd_data),
    .tb_in_rd_empty      (tb_dn_empty),
    .tb_in_r_open        (tb_dn_r_open),
    .tb_in_r_far_reset   (tb_dn_r_far_reset),
    .job_start           (job_start),
    .job_mode            (job_mode),
    .job_parity          (job_parity),
    .job_hist_valid      (job_hist_valid),
    .job_hist_write      (job_hist_write),
    .job_loss            (),
    .job_f0_base         (job_f0_base),
    .job_f1_base         (job_f1_base),
    .job_f2_base         (job_f2_base),
    .job_hist_base       (job_hist_base),
    .job_buf_base        (job_buf_base),
    .job_di_mode         (job_di_mode),
    .job_weights         (job_weights),
    .job_coring          (job_coring),
    .job_gain            (job_gain),
    .job_vtap            (job_vtap),
    .job_edge            (job_edge),
    .job_abort           (job_abort),
    .job_done            (job_done),
    .job_hist_written    (job_hist_written),
    .port_far_reset      ({bc_far_reset[1], ac_far_reset[4:1]}),
    .port_open           ({bc_port_open[1], ac_port_open[4:1]}),
    .cfg_control         (cfg_core_control),
    .cfg_di_mode         (cfg_di_mode),
    .cfg_di_weights      (cfg_di_weights),
    .cfg_di_coring       (cfg_di_coring),
    .cfg_di_gain         (cfg_di_gain),
    .cfg_di_vtap         (cfg_di_vtap),
    .cfg_di_edge         (cfg_di_edge),
    .layer_written       (layer_written),
    .status              ({core_stale, core_job_running, core_hist_valid, core_input_lost}),
    .ev_jobs             (ev_jobs),
    .ev_jobs_abandoned   (ev_jobs_abandoned),
    .ev_loss_events      (ev_loss_events),
    .last_job            (core_last_job)
  );

  // DEINTERLACER

  logic        di_valid, di_ready;
  logic [31:0] di_data;

  deint #(
    .H_ACTIVE(H_ACTIVE),
    .V_ACTIVE(V_ACTIVE)
  ) deinterlacer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .job_start       (job_start),
    .job_mode        (job_mode),
    .job_parity      (job_parity),
    .job_hist_valid  (job_hist_valid),
    .job_hist_write  (job_hist_write),
    .job_f0_base     (job_f0_base),
    .job_f1_base     (job_f1_base),
    .job_f2_base     (job_f2_base),
    .job_hist_base   (job_hist_base),
    .job_di_mode     (job_di_mode),
    .job_weights     (job_weights),
    .job_coring      (job_coring),
    .job_gain        (job_gain),
    .job_vtap        (job_vtap),
    .job_edge        (job_edge),
    .test_en         (1'b0),
    .job_abort       (job_abort),
    .job_hist_written(job_hist_written),
    .f0_cmd_valid    (ac_cmd_valid[1]),
    .f0_cmd_ready    (ac_cmd_ready[1]),
    .f0_cmd_write    (ac_cmd_write[1]),
    .f0_cmd_addr     (ac_cmd_addr[1*24 +: 24]),
    .f0_cmd_len      (ac_cmd_len[1*9 +: 9]),
    .f0_wr_valid     (ac_wr_valid[1]),
    .f0_wr_ready     (ac_wr_ready[1]),
    .f0_wr_data      (ac_wr_data[1*32 +: 32]),
    .f0_rd_valid     (ac_rd_valid[1]),
    .f0_rd_ready     (ac_rd_ready[1]),
    .f0_rd_data      (ac_rd_data[1*32 +: 32]),
    .f0_port_open    (ac_port_open[1]),
    .f0_far_reset    (ac_far_reset[1]),
    .f0_wr_ack       (ac_wr_ack[1]),
    .fp_cmd_valid    (ac_cmd_valid[2]),
    .fp_cmd_ready    (ac_cmd_ready[2]),
    .fp_cmd_write    (ac_cmd_write[2]),
    .fp_cmd_addr     (ac_cmd_addr[2*24 +: 24]),
    .fp_cmd_len      (ac_cmd_len[2*9 +: 9]),
    .fp_wr_valid     (ac_wr_valid[2]),
    .fp_wr_ready     (ac_wr_ready[2]),
    .fp_wr_data      (ac_wr_data[2*32 +: 32]),
    .fp_rd_valid     (ac_rd_valid[2]),
    .fp_rd_ready     (ac_rd_ready[2]),
    .fp_rd_data      (ac_rd_data[2*32 +: 32]),
    .fp_port_open    (ac_port_open[2]),
    .fp_far_reset    (ac_far_reset[2]),
    .fp_wr_ack       (ac_wr_ack[2]),
    .hi_cmd_valid    (ac_cmd_valid[3]),
    .hi_cmd_ready    (ac_cmd_ready[3]),
    .hi_cmd_write    (ac_cmd_write[3]),
    .hi_cmd_addr     (ac_cmd_addr[3*24 +: 24]),
    .hi_cmd_len      (ac_cmd_len[3*9 +: 9]),
    .hi_wr_valid     (ac_wr_valid[3]),
    .hi_wr_ready     (ac_wr_ready[3]),
    .hi_wr_data      (ac_wr_data[3*32 +: 32]),
    .hi_rd_valid     (ac_rd_valid[3]),
    .hi_rd_ready     (ac_rd_ready[3]),
    .hi_rd_data      (ac_rd_data[3*32 +: 32]),
    .hi_port_open    (ac_port_open[3]),
    .hi_far_reset    (ac_far_reset[3]),
    .hi_wr_ack       (ac_wr_ack[3]),
    .out_valid       (di_valid),
    .out_ready       (di_ready),
    .out_data        (di_data)
  );

  // COMPOSITOR

  logic        mix_valid, mix_ready;
  logic [31:0] mix_data;
  logic [31:0] unit_read_value, mix_read_value, i2c_read_value;
  logic        unit_read_hit, mix_read_hit, i2c_read_hit;
  logic        probe_fifo_write, probe_admit, probe_gfx_ready, probe_gfx_cmd_taken, probe_in_window;
  logic [31:0] probe_fifo_data;
  logic [7:0]  probe_video_alpha0;
  logic [10:0] probe_row;

  compositor #(
    .H_ACTIVE(H_ACTIVE),
    .V_ACTIVE(V_ACTIVE)
  ) mixer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_en            (1'b0),
    .job_start          (job_start),
    .job_abort          (job_abort),
    .reg_wr             (local_wr[2]),
    .reg_rd             (local_rd[2]),
    .reg_addr           (local_addr[2]),
    .reg_wdata          (local_wdata[2]),
    .reg_read_value     (mix_read_value),
    .reg_read_hit       (mix_read_hit),
    .layer_written      (layer_written),
    .in_valid           (di_valid),
    .in_ready           (di_ready),
    .in_data            (di_data),
    .out_valid          (mix_valid),
    .out_ready          (mix_ready),
    .out_data           (mix_data),
    .gfx_cmd_valid      (ac_cmd_valid[4]),
    .gfx_cmd_ready      (ac_cmd_ready[4]),
    .gfx_cmd_addr       (ac_cmd_addr[4*24 +: 24]),
    .gfx_cmd_len        (ac_cmd_len[4*9 +: 9]),
    .gfx_rd_valid       (ac_rd_valid[4]),
    .gfx_rd_ready       (ac_rd_ready[4]),
    .gfx_rd_data        (ac_rd_data[4*32 +: 32]),
    .gfx_port_open      (ac_port_open[4]),
    .gfx_far_reset      (ac_far_reset[4]),
    .probe_fifo_write   (probe_fifo_write),
    .probe_fifo_data    (probe_fifo_data),
    .probe_admit        (probe_admit),
    .probe_video_alpha0 (probe_video_alpha0),
    .probe_row          (probe_row),
    .probe_gfx_ready    (probe_gfx_ready),
    .probe_gfx_cmd_taken(probe_gfx_cmd_taken),
    .probe_in_window    (probe_in_window)
  );

  assign ac_cmd_write[4]        = 1'b0;
  assign ac_wr_valid[4]         = 1'b0;
  assign ac_wr_data[4*32 +: 32] = '0;

  // I2C MASTER

  logic probe_scl, probe_sda;

  i2c_master sdi_setup (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_en       (1'b0),
    .reg_wr        (local_wr[2]),
    .reg_rd        (local_rd[2]),
    .reg_addr      (local_addr[2]),
    .reg_wdata     (local_wdata[2]),
    .reg_read_value(i2c_read_value),
    .reg_read_hit  (i2c_read_hit),
    .scl_oe        (i2c_scl_oe),
    .sda_oe        (i2c_sda_oe),
    .scl_in        (i2c_scl_in),
    .sda_in        (i2c_sda_in),
    .probe_scl     (probe_scl),
    .probe_sda     (probe_sda)
  );

  assign unit_read_value = mix_read_value | i2c_read_value;
  assign unit_read_hit   = mix_read_hit | i2c_read_hit;

  // FRAME WRITER

  frame_writer #(
    .H_ACTIVE(H_ACTIVE),
    .V_ACTIVE(V_ACTIVE)
  ) frame_out (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .job_start    (job_start),
    .job_buf_base (job_buf_base),
    .job_abort    (job_abort),
    .in_valid     (mix_valid),
    .in_ready     (mix_ready),
    .in_data      (mix_data),
    .fb_cmd_valid (bc_cmd_valid[1]),
    .fb_cmd_ready (bc_cmd_ready[1]),
    .fb_cmd_write (bc_cmd_write[1]),
    .fb_cmd_addr  (bc_cmd_addr[1*24 +: 24]),
    .fb_cmd_len   (bc_cmd_len[1*9 +: 9]),
    .fb_wr_valid  (bc_wr_valid[1]),
    .fb_wr_ready  (bc_wr_ready[1]),
    .fb_wr_data   (bc_wr_data[1*32 +: 32]),
    .fb_rd_valid  (bc_rd_valid[1]),
    .fb_rd_ready  (bc_rd_ready[1]),
    .fb_rd_data   (bc_rd_data[1*32 +: 32]),
    .fb_port_open (bc_port_open[1]),
    .fb_far_reset (bc_far_reset[1]),
    .fb_wr_ack    (bc_wr_ack[1]),
    .job_done     (job_done)
  );

  // OUTPUT

  logic        cfg_out_control, cfg_out_standard, out_standard;
  logic [23:0] cfg_matte;
  logic        ev_frames_shown, ev_frames_repeated, ev_frames_dropped, ev_underflows, ev_matte_frames;
  logic        out_shown_valid, out_input_lost, out_stale;
  logic [1:0]  out_shown_index;
  logic [10:0] out_probe_line, out_probe_clock;
  logic        out_probe_frame_start, out_probe_frame_live, out_probe_frame_matte;

  output_path #(
    .H_ACTIVE  (H_ACTIVE),
    .V_ACTIVE  (V_ACTIVE),
    .H_TOTAL   (H_TOTAL),
    .H_TOTAL_50(H_TOTAL_50),
    .V_TOTAL   (V_TOTAL),
    .V_START   (V_START)
  ) output_unit (
    .clk                (out_clk),
    .rst_n              (out_rst_n),
    .por_n              (out_por_n),
    .tb_in_rd_en        (tb_up_rd_en),
    .tb_in_rd_data      (tb_up_rd_data),
    .tb_in_rd_empty     (tb_up_empty),
    .tb_in_r_open       (tb_up_r_open),
    .tb_in_r_far_reset  (tb_up_r_far_reset),
    .tb_out_wr_en       (tb_dn_wr_en),
    .tb_out_wr_data     (tb_dn_wr_data),
    .tb_out_wr_full     (tb_dn_full),
    .tb_out_w_open      (tb_dn_w_open),
    .tb_out_w_far_reset (tb_dn_w_far_reset),
    .fr_cmd_valid       (bc_cmd_valid[0]),
    .fr_cmd_ready       (bc_cmd_ready[0]),
    .fr_cmd_write       (bc_cmd_write[0]),
    .fr_cmd_addr        (bc_cmd_addr[0 +: 24]),
    .fr_cmd_len         (bc_cmd_len[0 +: 9]),
    .fr_rd_valid        (bc_rd_valid[0]),
    .fr_rd_ready        (bc_rd_ready[0]),
    .fr_rd_data         (bc_rd_data[0 +: 32]),
    .fr_port_open       (bc_port_open[0]),
    .fr_far_reset       (bc_far_reset[0]),
    .input_lost_async   (input_lost),
    .stale_async        (core_stale),
    .cfg_loss_matte     (cfg_out_control),
    .cfg_matte          (cfg_matte),
    .cfg_standard       (cfg_out_standard),
    .vout_pix0          (vout_pix0),
    .vout_pix1          (vout_pix1),
    .ev_frames_shown    (ev_frames_shown),
    .ev_frames_repeated (ev_frames_repeated),
    .ev_frames_dropped  (ev_frames_dropped),
    .ev_underflows      (ev_underflows),
    .ev_matte_frames    (ev_matte_frames),
    .status_shown_valid (out_shown_valid),
    .status_shown_index (out_shown_index),
    .status_input_lost  (out_input_lost),
    .status_stale       (out_stale),
    .status_standard    (out_standard),
    .probe_line         (out_probe_line),
    .probe_clock        (out_probe_clock),
    .probe_frame_start  (out_probe_frame_start),
    .probe_frame_live   (out_probe_frame_live),
    .probe_frame_matte  (out_probe_frame_matte)
  );

  assign bc_wr_valid[0]         = 1'b0;
  assign bc_wr_data[0 +: 32]    = '0;

  // HOST

  logic [3:0]      trace_reg_wr, trace_reg_rd, trace_reg_hit, trace_read_en, trace_stopped;
  logic [3:0]      trace_reg_offset;
  logic [31:0]     trace_reg_wdata;
  logic [4*32-1:0] trace_reg_value;
  logic [10:0]     trace_read_index;
  logic [4*72-1:0] trace_read_data;
  logic [3:0]    reg_req, reg_ack;
  logic [4*46-1:0] reg_req_payload;
  logic [4*34-1:0] reg_ack_payload;

  host_top #(
    .REG_TIMEOUT(REG_TIMEOUT)
  ) host (
    .clk             (host_clk),
    .rst_n           (host_rst_n),
    .usb_d_in        (usb_d_in),
    .usb_d_out       (usb_d_out),
    .usb_d_oe        (usb_d_oe),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .soft_reset      (soft_reset),
    .reg_req         (reg_req),
    .reg_req_payload (reg_req_payload),
    .reg_ack         (reg_ack),
    .reg_ack_payload (reg_ack_payload),
    .mema_cmd_valid  (ac_cmd_valid[5]),
    .mema_cmd_ready  (ac_cmd_ready[5]),
    .mema_cmd_write  (ac_cmd_write[5]),
    .mema_cmd_addr   (ac_cmd_addr[5*24 +: 24]),
    .mema_cmd_len    (ac_cmd_len[5*9 +: 9]),
    .mema_wr_valid   (ac_wr_valid[5]),
    .mema_wr_ready   (ac_wr_ready[5]),
    .mema_wr_data    (ac_wr_data[5*32 +: 32]),
    .mema_rd_valid   (ac_rd_valid[5]),
    .mema_rd_ready   (ac_rd_ready[5]),
    .mema_rd_data    (ac_rd_data[5*32 +: 32]),
    .mema_port_open  (ac_port_open[5]),
    .mema_far_reset  (ac_far_reset[5]),
    .mema_wr_ack     (ac_wr_ack[5]),
    .memb_cmd_valid  (bc_cmd_valid[2]),
    .memb_cmd_ready  (bc_cmd_ready[2]),
    .memb_cmd_write  (bc_cmd_write[2]),
    .memb_cmd_addr   (bc_cmd_addr[2*24 +: 24]),
    .memb_cmd_len    (bc_cmd_len[2*9 +: 9]),
    .memb_wr_valid   (bc_wr_valid[2]),
    .memb_wr_ready   (bc_wr_ready[2]),
    .memb_wr_data    (bc_wr_data[2*32 +: 32]),
    .memb_rd_valid   (bc_rd_valid[2]),
    .memb_rd_ready   (bc_rd_ready[2]),
    .memb_rd_data    (bc_rd_data[2*32 +: 32]),
    .memb_port_open  (bc_port_open[2]),
    .memb_far_reset  (bc_far_reset[2]),
    .memb_wr_ack     (bc_wr_ack[2]),
    .trace_reg_wr    (trace_reg_wr),
    .trace_reg_rd    (trace_reg_rd),
    .trace_reg_offset(trace_reg_offset),
    .trace_reg_wdata (trace_reg_wdata),
    .trace_reg_value (trace_reg_value),
    .trace_reg_hit   (trace_reg_hit),
    .trace_read_en   (trace_read_en),
    .trace_read_index(trace_read_index),
    .trace_read_data (trace_read_data),
    .trace_stopped   (trace_stopped)
  );

  // REGISTER SLAVES

  logic [3:0]  slave_clk, slave_rst_n;

  assign slave_clk   = {out_clk,   core_clk,   mem_clk,   cap_clk};
  assign slave_rst_n = {out_rst_n, core_rst_n, mem_rst_n, cap_rst_n};

  for (genvar domain = 0; domain < 4; domain++) begin : g_slave
    vpu_reg_slave #(.DATA_STAGES(domain == 1 ? 2 : 1)) slave (
      .clk         (slave_clk[domain]),
      .rst_n       (slave_rst_n[domain]),
      .req         (reg_req[domain]),
      .req_payload (reg_req_payload[domain*46 +: 46]),
      .ack         (reg_ack[domain]),
      .ack_payload (reg_ack_payload[domain*34 +: 34]),
      .reg_wr      (local_wr[domain]),
      .reg_rd      (local_rd[domain]),
      .reg_addr    (local_addr[domain]),
      .reg_wdata   (local_wdata[domain]),
      .reg_rdata   (local_rdata[domain]),
      .reg_err     (local_err[domain])
    );
  end

  regs_capture capture_regs (
    .clk               (cap_clk),
    .rst_n             (cap_rst_n),
    .count_rst_n       (cap_count_rst_n),
    .reg_wr            (local_wr[0]),
    .reg_rd            (local_rd[0]),
    .reg_addr          (local_addr[0]),
    .reg_wdata         (local_wdata[0]),
    .reg_rdata         (local_rdata[0]),
    .reg_err           (local_err[0]),
    .status_locked     (cap_locked),
    .status_parity     (cap_last_parity),
    .status_progressive(cap_last_progressive),
    .status_line_length(cap_line_length),
    .status_line_family(cap_line_family),
    .cfg_scratch       (),
    .ev_fields         (ev_fields),
    .ev_trs_errors     (ev_trs_errors),
    .ev_line_errors    (ev_line_errors),
    .ev_field_errors   (ev_field_errors),
    .ev_overflows      (ev_overflows)
  );

  regs_memory memory_regs (
    .clk          (mem_clk),
    .rst_n        (mem_rst_n),
    .reg_wr       (local_wr[1]),
    .reg_rd       (local_rd[1]),
    .reg_addr     (local_addr[1]),
    .reg_wdata    (local_wdata[1]),
    .reg_rdata    (local_rdata[1]),
    .reg_err      (local_err[1]),
    .status_init_a(init_done_a),
    .status_init_b(init_done_b),
    .cfg_scratch  (),
    .ev_fw_fields (ev_fw_fields),
    .ev_fw_dropped(ev_fw_dropped),
    .ev_refresh_a (ev_refresh_a),
    .ev_refresh_b (ev_refresh_b)
  );

  regs_core core_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .reg_wr            (local_wr[2]),
    .reg_rd            (local_rd[2]),
    .reg_addr          (local_addr[2]),
    .reg_wdata         (local_wdata[2]),
    .reg_rdata         (local_rdata[2]),
    .reg_err           (local_err[2]),
    .unit_read_value   (unit_read_value),
    .unit_read_hit     (unit_read_hit),
    .cfg_control       (cfg_core_control),
    .cfg_di_mode       (cfg_di_mode),
    .cfg_di_weights    (cfg_di_weights),
    .cfg_di_coring     (cfg_di_coring),
    .cfg_di_gain       (cfg_di_gain),
    .cfg_di_vtap       (cfg_di_vtap),
    .cfg_di_edge       (cfg_di_edge),
    .status_input_lost   (core_input_lost),
    .status_history_valid(core_hist_valid),
    .status_job_running  (core_job_running),
    .status_stale        (core_stale),
    .cfg_scratch       (),
    .ev_jobs           (ev_jobs),
    .ev_jobs_abandoned (ev_jobs_abandoned),
    .ev_loss_events    (ev_loss_events),
    .last_job          (core_last_job)
  );

  regs_output output_regs (
    .clk                (out_clk),
    .rst_n              (out_rst_n),
    .por_n              (out_por_n),
    .reg_wr             (local_wr[3]),
    .reg_rd             (local_rd[3]),
    .reg_addr           (local_addr[3]),
    .reg_wdata          (local_wdata[3]),
    .reg_rdata          (local_rdata[3]),
    .reg_err            (local_err[3]),
    .cfg_control        (cfg_out_control),
    .cfg_matte          (cfg_matte),
    .cfg_standard       (cfg_out_standard),
    .status_shown       (out_shown_valid),
    .status_buffer      (out_shown_index),
    .status_input_lost  (out_input_lost),
    .status_stale       (out_stale),
    .status_standard    (out_standard),
    .cfg_scratch        (),
    .ev_frames_shown    (ev_frames_shown),
    .ev_frames_repeated (ev_frames_repeated),
    .ev_frames_dropped  (ev_frames_dropped),
    .ev_underflows      (ev_underflows),
    .ev_matte_frames    (ev_matte_frames)
  );

  // TRACE

  // Lowest port whose burst holds the channel
  logic [2:0] a_burst_port;
  logic [1:0] b_burst_port;

  always_comb begin
    a_burst_port = '0;
    for (int port = NA - 1; port >= 0; port--)
      if (a_burst_busy[port]) a_burst_port = 3'(port);
    b_burst_port = '0;
    for (int port = NB - 1; port >= 0; port--)
      if (b_burst_busy[port]) b_burst_port = 2'(port);
  end

  logic [71:0] capture_probe, memory_probe, core_probe, output_probe;

  assign capture_probe = {vin_data, cap_wr_data, cap_wr_en, cap_full, cap_w_open, cap_locked,
                          ev_trs_errors, ev_line_errors, ev_field_errors, ev_overflows, ev_fields,
                          presence_toggle, cap_probe_trs, 4'b0};

  assign memory_probe = {a_probe_cmd, a_probe_ba, a_probe_addr, a_burst_port, |a_burst_busy,
                         b_probe_cmd, b_probe_ba, b_probe_addr, b_burst_port, |b_burst_busy,
                         a_port_open, b_port_open, capq_rd_en, capq_empty, capq_rd_data[33:32],
                         ring_up_wr_en, ring_dn_rd_en, fw_probe_slot, fw_probe_have_slot,
                         ev_refresh_a, ev_refresh_b, init_done_a, init_done_b, 4'b0};

  assign core_probe = {probe_fifo_data, probe_fifo_write, di_valid && di_ready, di_valid, probe_admit,
                       probe_video_alpha0, job_mode, core_job_running, job_start, job_done, job_abort,
                       probe_row, probe_gfx_ready, probe_gfx_cmd_taken, probe_in_window,
                       i2c_scl_oe, i2c_sda_oe, probe_scl, probe_sda,
                       input_lost, cap_hold, ring_up_rd_en, tb_dn_rd_en};

  assign output_probe = {vout_pix0, vout_pix1, out_probe_line, out_probe_clock,
                         out_probe_frame_start, out_probe_frame_live, out_probe_frame_matte,
                         bc_rd_valid[0] && bc_rd_ready[0], ev_underflows,
                         out_shown_valid, out_shown_index, out_input_lost, bc_port_open[0]};

  logic [3:0]      trace_clk, trace_domain_rst_n;
  logic [4*72-1:0] trace_probe;

  assign trace_clk          = {out_clk,      core_clk,   mem_clk,      cap_clk};
  assign trace_domain_rst_n = {out_rst_n,    core_rst_n, mem_rst_n,    cap_rst_n};
  assign trace_probe        = {output_probe, core_probe, memory_probe, capture_probe};

  for (genvar unit = 0; unit < 4; unit++) begin : g_trace
    trace_unit trace (
      .clk            (trace_clk[unit]),
      .por_n          (arst_n),
      .domain_rst_n   (trace_domain_rst_n[unit]),
      .test_en        (1'b0),
      .probe          (trace_probe[unit*72 +: 72]),
      .host_clk       (host_clk),
      .host_rst_n     (host_rst_n),
      .reg_wr         (trace_reg_wr[unit]),
      .reg_rd         (trace_reg_rd[unit]),
      .reg_offset     (trace_reg_offset),
      .reg_wdata      (trace_reg_wdata),
      .reg_read_value (trace_reg_value[unit*32 +: 32]),
      .reg_read_hit   (trace_reg_hit[unit]),
      .read_en        (trace_read_en[unit]),
      .read_index     (trace_read_index),
      .read_data      (trace_read_data[unit*72 +: 72]),
      .stopped        (trace_stopped[unit])
    );
  end

  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
