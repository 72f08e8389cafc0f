// Tally border flag of each pair, in step with the video from clock 2 to clock 26.
module tally_border #(
  parameter int H_ACTIVE = 1920
) (
  input  logic              tally_clk,     // gated while the tally is off
  input  logic              tally_enable,

  // JOB
  input  logic              job_begin,
  input  logic [10:0]       side,
  input  logic [10:0]       right_edge,
  input  logic [10:0]       rows,
  input  logic [10:0]       bottom_edge,

  // PAIR POSITION
  input  logic              valid1,
  input  logic              row_first1,
  input  logic [$clog2(H_ACTIVE / 2)-1:0] x1,
  input  logic [10:0]       row1,

  output logic              border26
);

  // Each bar has a flag that is set at its near edge and cleared at its
  // inner or far edge, and a clear on the same pair or row wins, so only
  // equality is tested.
  logic [10:0] column;

  assign column = 11'(x1);

  // COLUMNS
  logic left_bar, right_bar;
  logic left_now, right_now;

  always_comb begin
    left_now  = (row_first1 || left_bar) && column != side;
    right_now = (!row_first1 && right_bar) || column == right_edge;
  end

  // ROWS
  // Row flags step on the first pair of each row.
  logic top_bar, bottom_bar;
  logic top_now, bottom_now;

  always_comb begin
    top_now    = top_bar;
    bottom_now = bottom_bar;
    if (row_first1) begin
      top_now    = top_bar && row1 != rows;
      bottom_now = bottom_bar || row1 == bottom_edge;
    end
  end

  always_ff @(posedge tally_clk)
    if (tally_enable) begin
      if (job_begin) begin
        top_bar    <= 1'b1;
        bottom_bar <= 1'b0;
      end else if (valid1) begin
        left_bar   <= left_now;
        right_bar  <= right_now;
        top_bar    <= top_now;
        bottom_bar <= bottom_now;
      end
    end

  // FLAG
  logic [26:2] border;

  always_ff @(posedge tally_clk)
    if (tally_enable) begin
      border[2] <= left_now || right_now || top_now || bottom_now;
      for (int s = 3; s <= 26; s++) border[s] <= border[s-1];
    end

  assign border26 = border[26];

endmodule
