// Flop chain synchronizer.
module vpu_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2,
  /* verilator lint_off UNUSEDPARAM */
  parameter string CROSSING = "synchronizer"   // mark for the crossing check
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  // Copies with the same input are kept apart, because every dual-clock
  // FIFO side samples its own domain reset and would otherwise share one
  // synchronizer with a fanout across the device.
  (* keep, vpu_crossing = CROSSING *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) stage[i] <= '0;
    end else begin
      stage[0] <= d;
      for (int i = 1; i < STAGES; i++) stage[i] <= stage[i-1];
    end

  assign q = stage[STAGES-1];

endmodule
