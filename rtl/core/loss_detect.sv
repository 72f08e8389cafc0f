// Input loss detector on the capture presence toggle.
module loss_detect #(
  parameter int LOSS_CYCLES   = 128,
  parameter int RETURN_CYCLES = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic presence_toggle,
  output logic lost,
  output logic loss_event
);

  // While lost, a quiet spell of a quarter of LOSS_CYCLES restarts the return
  // count. The toggle edges come every 16 capture clocks, about 12 core clocks
  // on the FPGA and 16 in silicon, so the margin is twice the silicon spacing.
  localparam int GAP_CYCLES  = LOSS_CYCLES / 4;
  localparam int QUIET_BITS  = $clog2(LOSS_CYCLES + 1);
  localparam int RETURN_BITS = $clog2(RETURN_CYCLES + 1);

  localparam logic [QUIET_BITS-1:0]  QUIET_LOSS = QUIET_BITS'(LOSS_CYCLES);
  localparam logic [QUIET_BITS-1:0]  QUIET_GAP  = QUIET_BITS'(GAP_CYCLES);
  localparam logic [RETURN_BITS-1:0] RUN_DONE   = RETURN_BITS'(RETURN_CYCLES);

  // SYNCHRONIZER AND EDGE
  logic toggle_sync, toggle_last, toggle_edge;

  vpu_sync #(.WIDTH(1), .STAGES(2)) u_presence_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (presence_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) toggle_last <= 1'b0;
    else        toggle_last <= toggle_sync;

  assign toggle_edge = toggle_sync ^ toggle_last;

  // QUIET AND RUN COUNTERS
  logic [QUIET_BITS-1:0]  quiet_count;
  logic [RETURN_BITS-1:0] run_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      quiet_count <= '0;
      run_count   <= '0;
      lost        <= 1'b0;
      loss_event  <= 1'b0;
    end else begin
      loss_event <= 1'b0;

      if (toggle_edge)                  quiet_count <= '0;
      else if (quiet_count != QUIET_LOSS) quiet_count <= quiet_count + 1'b1;

      if (!lost) begin
        run_count <= '0;
        if (!toggle_edge && quiet_count == QUIET_LOSS - 1'b1) begin
          lost       <= 1'b1;
          loss_event <= 1'b1;
        end
      end else if (quiet_count >= QUIET_GAP) begin
        run_count <= '0;
      end else if (run_count == RUN_DONE - 1'b1) begin
        lost      <= 1'b0;
        run_count <= '0;
      end else begin
        run_count <= run_count + 1'b1;
      end
    end

endmodule
