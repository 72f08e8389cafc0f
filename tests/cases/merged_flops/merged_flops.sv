// Two blocks that synchronize the same input into the same clock.
module merged_flops_marked #(
  parameter string CROSSING = "synchronizer"
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  (* vpu_crossing = CROSSING *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage <= '0;
    else        stage <= {stage[0], d};

  assign q = stage[1];

endmodule

module merged_flops_plain (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage <= '0;
    else        stage <= {stage[0], d};

  assign q = stage[1];

endmodule

module merged_flops_top (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q_first,
  output logic q_second
);

  merged_flops_marked first (.clk, .rst_n, .d, .q(q_first));

`ifdef SECOND_PLAIN
  merged_flops_plain second (.clk, .rst_n, .d, .q(q_second));
`elsif SECOND_PAYLOAD
  merged_flops_marked #(.CROSSING("register payload")) second (.clk, .rst_n, .d, .q(q_second));
`else
  merged_flops_marked second (.clk, .rst_n, .d, .q(q_second));
`endif

endmodule
