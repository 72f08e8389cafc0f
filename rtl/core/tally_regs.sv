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
  input  logic [31:0] reg_wdata,           // bits 31:27 name no field
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  reg_read_value,      // TALLY_CONTROL, 0 at the other addresses
  output logic        reg_read_hit,

  // JOB
  input  logic        job_start,           // registers taken
  input  logic        apply,               // taken registers applied
  output logic        gate_en,             // generator gate
  output logic        lit,                 // mix stage copy of the state
  output logic [23:0] colour,              // {Y, Cb, Cr}

  // BORDER EDGES, PAIRS AND ROWS
  output logic [10:0] left,
  output logic [11:0] right,
  output logic [11:0] inner_left,
  output logic [12:0] inner_right,         // negative when the sides overlap
  output logic [10:0] top,
  output logic [11:0] bottom,
  output logic [11:0] inner_top,
  output logic [12:0] inner_bottom
);

  // REGISTERS
  logic [1:0]  state;
  logic [10:0] x0_pairs, width_pairs, side, y0, height, rows;
  logic [23:0] program_colour, preview_colour, both_colour;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= '0;
      x0_pairs       <= '0;
      y0             <= '0;
      width_pairs    <= 11'(H_ACTIVE / 2);
      height         <= 11'(V_ACTIVE);
      side           <= 11'd8;
      rows           <= 11'd16;
      program_colour <= 24'h3F66F0;
      preview_colour <= 24'hAD2A1A;
      both_colour    <= 24'hDB108A;
    end else if (reg_wr) begin
      case (reg_addr)
        12'h500: state <= reg_wdata[1:0];
        12'h501: {y0, x0_pairs} <= {reg_wdata[26:16], reg_wdata[11:1]};
        12'h502: {height, width_pairs} <= {reg_wdata[26:16], reg_wdata[11:1]};
        12'h503: {rows, side} <= {reg_wdata[26:16], reg_wdata[10:0]};
        12'h504: program_colour <= reg_wdata[23:0];
        12'h505: preview_colour <= reg_wdata[23:0];
        12'h506: both_colour <= reg_wdata[23:0];
        default: ;
      endcase
    end

  // READ-BACK
  // Only TALLY_CONTROL is read back. The geometry and colour registers
  // answer 0, because their read-back would take about the whole growth
  // that the unit is allowed.
  assign reg_read_hit   = reg_addr[11:3] == 9'h0A0 && reg_addr[2:0] != 3'd7;
  assign reg_read_value = (reg_addr == 12'h500) ? {3'b0, state} : 5'b0;

  // JOB START
  // Each colour is taken only when it is the lit one and cleared otherwise,
  // so the job copy is the OR of the three without a multiplexer.
  logic [1:0]  next_state;
  logic [23:0] next_program, next_preview, next_both;
  logic [10:0] next_x0, next_width, next_side, next_y0, next_height, next_rows;

  always_ff @(posedge clk)
    if (job_start) begin
      next_state  <= state;
      next_program <= (state == 2'd1) ? program_colour : 24'b0;
      next_preview <= (state == 2'd2) ? preview_colour : 24'b0;
      next_both    <= (state == 2'd3) ? both_colour : 24'b0;
      next_x0     <= x0_pairs;
      next_width  <= width_pairs;
      next_side   <= side;
      next_y0     <= y0;
      next_height <= height;
      next_rows   <= rows;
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

  logic [11:0] next_right, next_bottom;

  assign next_right  = 12'(next_x0) + 12'(next_width);
  assign next_bottom = 12'(next_y0) + 12'(next_height);

  always_ff @(posedge clk)
    if (apply) begin
      colour       <= next_program | next_preview | next_both;
      left         <= next_x0;
      right        <= next_right;
      inner_left   <= 12'(next_x0) + 12'(next_side);
      inner_right  <= 13'(next_right) - 13'(next_side);
      top          <= next_y0;
      bottom       <= next_bottom;
      inner_top    <= 12'(next_y0) + 12'(next_rows);
      inner_bottom <= 13'(next_bottom) - 13'(next_rows);
    end

endmodule
