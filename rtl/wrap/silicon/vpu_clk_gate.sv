// Latch-based integrated clock gate.
module vpu_clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk,
  output logic gen
);

  logic enable_latched;

  always_latch
    if (!clk) enable_latched = en | test_en;

  assign gclk = clk & enable_latched;
  assign gen  = 1'b1;

endmodule
