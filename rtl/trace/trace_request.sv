// Settings of a trace ARM or STOP request, held for the recorder until the acknowledge.
module trace_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        clear,
  input  logic [1:0]  command,
  input  logic [10:0] pre,
  input  logic [71:0] mask,
  input  logic [71:0] value,
  output logic [1:0]  payload_command,
  output logic [10:0] payload_pre,
  output logic [71:0] payload_mask,
  output logic [71:0] payload_value
);

  (* vpu_crossing = "trace payload" *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      payload_command <= '0;
      payload_pre     <= '0;
      payload_mask    <= '0;
      payload_value   <= '0;
    end else if (load) begin
      payload_command <= command;
      payload_pre     <= pre;
      payload_mask    <= mask;
      payload_value   <= value;
    end else if (clear) begin
      payload_command <= '0;
    end

endmodule
