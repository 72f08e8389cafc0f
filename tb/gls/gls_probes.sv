// Job signals of the netlist under the scope the testbench reads them from.
module gls_probes (
  input logic        job_start      /*verilator public_flat_rd*/,
  input logic [1:0]  job_mode       /*verilator public_flat_rd*/,
  input logic        job_parity     /*verilator public_flat_rd*/,
  input logic        job_hist_valid /*verilator public_flat_rd*/,
  input logic [15:0] job_f0_seq     /*verilator public_flat_rd*/,
  input logic [15:0] job_f1_seq     /*verilator public_flat_rd*/,
  input logic [15:0] job_f2_seq     /*verilator public_flat_rd*/,
  input logic [23:0] job_buf_base   /*verilator public_flat_rd*/
);
endmodule
