// Divide-by-two toggle flop.
module vpu_clk_div2 (
  input  logic clk_fast,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic clk_aligned,  // FPGA build only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic clk_out
);

  logic phase;

  // The flop has no reset, as in silicon. Simulation picks its power-up
  // phase with +div_phase=N so both phases can be run.
`ifdef VPU_SIM
  initial begin
    int start_phase;
    if (!$value$plusargs("div_phase=%d", start_phase)) start_phase = 0;
    phase = (start_phase % 2) != 0;
  end
`endif

  always_ff @(posedge clk_fast)
    phase <= ~phase;

  assign clk_out = phase;

endmodule
