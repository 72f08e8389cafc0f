// Tally border registers, their read-back and the copies taken at each job start.
module tally_regs #(
  parameter int H_ACTIVE = 1920,
  parameter int V_ACTIVE = 1080
) (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTERS
  input  logic        reg_wr,
  input  logic [11:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,           // bits 31:27 and 15:11 name no field
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  reg_read_value,      // TALLY_CONTROL, 0 at the other addresses
  output logic        reg_read_hit,

  // JOB
  input  logic        job_start,           // registers taken
  input  logic        apply,               // taken registers applied
  output logic        gate_en,             // generator gate
  output logic        lit,                 // mix stage copy of the state
  output logic [23:0] colour,              // {Y, Cb, Cr}

  // BAR EDGES
  output logic [10:0] side,                // left bar cleared at this pair
  output logic [10:0] right_edge,          // right bar set at this pair
  output logic [10:0] rows,                // top bar cleared at this row
  output logic [10:0] bottom_edge          // bottom bar set at this row
);

  // REGISTERS
  logic [1:0]  state;
  logic [10:0] thickness_pairs, thickness_rows;
  logic [23:0] program_colour, preview_colour, both_colour;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= '0;
      thickness_pairs <= 11'd8;
      thickness_rows  <= 11'd16;
      program_colour  <= 24'h3F66F0;
      preview_colour  <= 24'hAD2A1A;
      both_colour     <= 24'hDB108A;
    end else if (reg_wr) begin
      case (reg_addr)
        12'h500: state <= reg_wdata[1:0];
        12'h503: {thickness_rows, thickness_pairs} <= {reg_wdata[26:16], reg_wdata[10:0]};
        12'h504: program_colour <= reg_wdata[23:0];
        12'h505: preview_colour <= reg_wdata[23:0];
        12'h506: both_colour <= reg_wdata[23:0];
        default: ;
      endcase
    end

  // READ-BACK
  // Only TALLY_CONTROL is read back. The thickness and colour registers
  // answer 0 because their read-back does not fit the unit's budget.
  assign reg_read_hit   = reg_addr[11:3] == 9'h0A0 && reg_addr[2:0] != 3'd7;
  assign reg_read_value = (reg_addr == 12'h500) ? state : 2'b0;

  // JOB START
  // Each colour is taken only when it is the lit one and cleared otherwise,
  // so the job copy is the OR of the three without a multiplexer.
  logic [1:0]  next_state;
  logic [23:0] next_program, next_preview, next_both;
  logic [10:0] next_side, next_rows;

  always_ff @(posedge clk)
    if (job_start) begin
      next_state   <= state;
      next_program <= (state == 2'd1) ? program_colour : 24'b0;
      next_preview <= (state == 2'd2) ? preview_colour : 24'b0;
      next_both    <= (state == 2'd3) ? both_colour : 24'b0;
      next_side    <= thickness_pairs;
      next_rows    <= thickness_rows;
    end

  // JOB COPY
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gate_en <= 1'b0;
      lit     <= 1'b0;
    end else if (apply) begin
      gate_en <= next_state != 2'd0;
      lit     <= next_state != 2'd0;
    end

  // FAR EDGES
  // Both far edges come from one 22-bit subtraction. A side thickness past
  // half the width borrows one row from the bottom edge, which is harmless
  // because the left bar then fills every line. An edge that wraps lies
  // beyond the last pair or row, so it is never reached.
  logic [21:0] far_edges;

  assign far_edges = {11'(V_ACTIVE), 11'(H_ACTIVE / 2)} - {next_rows, next_side};

  always_ff @(posedge clk)
    if (apply) begin
      colour                    <= next_program | next_preview | next_both;
      side                      <= next_side;
      rows                      <= next_rows;
      {bottom_edge, right_edge} <= far_edges;
    end

endmodule
