// Divider replaced by the edge-aligned PLL output for the ECP5 build.
module vpu_clk_div2 (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic clk_fast,  // silicon build only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic clk_aligned,
  output logic clk_out
);

  assign clk_out = clk_aligned;

endmodule
