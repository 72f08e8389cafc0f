// Reset synchronizer, asserted at once and released after two clocks.
module vpu_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [1:0] stage;

  // Copies with the same input are kept apart, because each one can serve
  // flops in a different part of the device.
  (* keep, vpu_crossing = "reset synchronizer" *)
  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) stage <= '0;
    else         stage <= {stage[0], 1'b1};

  assign rst_n = stage[1];

endmodule
