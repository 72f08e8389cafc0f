// Tally border flag of each pair, in step with the video from clock 2 to clock 26.
module tally_border #(
  parameter int H_ACTIVE = 1920
) (
  input  logic              tally_clk,     // gated while the tally is off
  input  logic              tally_enable,

  // JOB
  input  logic              job_begin,
  input  logic [10:0]       left,
  input  logic [11:0]       right,
  input  logic [11:0]       inner_left,
  input  logic [12:0]       inner_right,
  input  logic [10:0]       top,
  input  logic [11:0]       bottom,
  input  logic [11:0]       inner_top,
  input  logic [12:0]       inner_bottom,

  // PAIR POSITION
  input  logic              valid1,
  input  logic              row_first1,
  input  logic [$clog2(H_ACTIVE / 2)-1:0] x1,
  input  logic [10:0]       row1,

  output logic              border26
);

  // Each flag is set on the pair or row at its near edge and cleared on the
  // one at its far edge, so only equality is tested. An inner edge reached
  // after its far edge, or one that lies before 0, leaves the inner part
  // empty.
  logic [12:0] column, line;

  assign column = 13'(x1);
  assign line   = 13'(row1);

  // COLUMNS
  logic outer_x, inner_x, past_x;
  logic outer_x_now, inner_x_now, past_x_now;

  always_comb begin
    past_x_now  = (!row_first1 && past_x) || column == inner_right;
    outer_x_now = ((!row_first1 && outer_x) || column == 13'(left)) && column != 13'(right);
    inner_x_now = ((!row_first1 && inner_x) || column == 13'(inner_left)) && !past_x_now && !inner_right[12];
  end

  // ROWS
  // Row flags step on the first pair of each row.
  logic outer_y, inner_y, past_y;
  logic outer_y_now, inner_y_now, past_y_now;

  always_comb begin
    outer_y_now = outer_y;
    inner_y_now = inner_y;
    past_y_now  = past_y;
    if (row_first1) begin
      past_y_now  = past_y || line == inner_bottom;
      outer_y_now = (outer_y || line == 13'(top)) && line != 13'(bottom);
      inner_y_now = (inner_y || line == 13'(inner_top)) && !past_y_now && !inner_bottom[12];
    end
  end

  always_ff @(posedge tally_clk)
    if (tally_enable) begin
      if (job_begin) begin
        outer_y <= 1'b0;
        inner_y <= 1'b0;
        past_y  <= 1'b0;
      end else if (valid1) begin
        outer_x <= outer_x_now;
        inner_x <= inner_x_now;
        past_x  <= past_x_now;
        outer_y <= outer_y_now;
        inner_y <= inner_y_now;
        past_y  <= past_y_now;
      end
    end

  // FLAG
  logic [26:2] border;

  always_ff @(posedge tally_clk)
    if (tally_enable) begin
      border[2] <= outer_x_now && outer_y_now && !(inner_x_now && inner_y_now);
      for (int s = 3; s <= 26; s++) border[s] <= border[s-1];
    end

  assign border26 = border[26];

endmodule
