// Clock gate turned into a clock enable for the ECP5 build.
module vpu_clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk,
  output logic gen
);

  assign gclk = clk;
  assign gen  = en | test_en;

endmodule
