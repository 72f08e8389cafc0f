// Synthesized vpu_top netlist under the module name and ports of the RTL top.
module vpu_top (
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

  // NETLIST

  logic        gls_job_start, gls_job_parity, gls_job_hist_valid;
  logic [1:0]  gls_job_mode;
  logic [15:0] gls_job_f0_seq, gls_job_f1_seq, gls_job_f2_seq;
  logic [23:0] gls_job_buf_base;
  logic        core_rst_n /*verilator public_flat_rd*/;
  logic        out_rst_n  /*verilator public_flat_rd*/;

  vpu_top_netlist netlist (.*);

  // JOB PROBES

  gls_probes control (
    .job_start     (gls_job_start),
    .job_mode      (gls_job_mode),
    .job_parity    (gls_job_parity),
    .job_hist_valid(gls_job_hist_valid),
    .job_f0_seq    (gls_job_f0_seq),
    .job_f1_seq    (gls_job_f1_seq),
    .job_f2_seq    (gls_job_f2_seq),
    .job_buf_base  (gls_job_buf_base)
  );

endmodule
