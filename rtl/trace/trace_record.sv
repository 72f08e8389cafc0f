// Record of a stopped trace unit, taken from its recorder while it cannot change.
module trace_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take_stopped,
  input  logic        take_clock,
  input  logic [10:0] write_address,
  input  logic [11:0] sample_count,
  input  logic [10:0] trigger_index,
  input  logic [1:0]  stop_cause,
  input  logic        triggered,
  output logic [10:0] held_start,
  output logic [11:0] held_count,
  output logic [10:0] held_index,
  output logic [1:0]  held_cause,
  output logic        held_triggered
);

  localparam logic [1:0] CAUSE_CLOCK = 2'd3;

  (* vpu_crossing = "trace payload" *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_start     <= '0;
      held_count     <= '0;
      held_index     <= '0;
      held_cause     <= '0;
      held_triggered <= 1'b0;
    end else if (take_stopped || take_clock) begin
      held_start     <= write_address;
      held_count     <= sample_count;
      held_index     <= trigger_index;
      held_cause     <= take_clock ? CAUSE_CLOCK : stop_cause;
      held_triggered <= triggered;
    end

endmodule
