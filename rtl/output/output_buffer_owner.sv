// Triple-buffer owner of the output domain.
module output_buffer_owner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,

  // messages from the core
  output logic        msg_in_pop,
  input  logic [31:0] msg_in_data,
  input  logic        msg_in_empty,

  // messages to the core
  output logic        msg_out_push,
  output logic [31:0] msg_out_data,
  input  logic        msg_out_full,

  output logic        shown_valid,
  output logic [1:0]  shown_index,
  output logic        took_newest,  // one clock after a frame start that took NEWEST
  output logic        ev_dropped
);

  localparam logic [3:0] MSG_REQUEST = 4'h4;
  localparam logic [3:0] MSG_DONE    = 4'h5;
  localparam logic [3:0] MSG_GRANT   = 4'h6;

  logic       newest_valid;
  logic [1:0] newest_index;

  // MESSAGE DECODE

  logic       is_request, is_done;
  logic [1:0] done_index;

  // A malformed word is taken and ignored.
  assign is_request = msg_in_data == {MSG_REQUEST, 28'd0};
  assign is_done    = msg_in_data[31:2] == {MSG_DONE, 26'd0} && msg_in_data[1:0] != 2'd3;
  assign done_index = msg_in_data[1:0];

  // Every message waits while the GRANT FIFO is closed or full, and a REQUEST
  // also waits for the GRANT still being pushed. Nothing is taken on a frame
  // start, so that rotation and a message never meet in one clock.
  assign msg_in_pop = !msg_in_empty && !frame_start && !msg_out_full &&
                      !(is_request && msg_out_push);

  // GRANT CHOICE

  // WRITING needs no state of its own. A REQUEST abandons it, and the grant
  // only has to avoid NEWEST and SHOWING.

  logic [1:0] busy;
  logic [1:0] free_index;

  // Buffer 2 is free whenever 0 and 1 are both taken.
  assign busy[0] = (newest_valid && newest_index == 2'd0) || (shown_valid && shown_index == 2'd0);
  assign busy[1] = (newest_valid && newest_index == 2'd1) || (shown_valid && shown_index == 2'd1);
  assign free_index = !busy[0] ? 2'd0 : !busy[1] ? 2'd1 : 2'd2;

  // BUFFER STATE

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      shown_valid   <= 1'b0;
      shown_index   <= 2'd0;
      newest_valid  <= 1'b0;
      newest_index  <= 2'd0;
      took_newest   <= 1'b0;
      ev_dropped    <= 1'b0;
      msg_out_push  <= 1'b0;
      msg_out_data  <= 32'd0;
    end else begin
      took_newest  <= 1'b0;
      ev_dropped   <= 1'b0;
      msg_out_push <= 1'b0;

      if (frame_start) begin
        if (newest_valid) begin
          shown_valid  <= 1'b1;
          shown_index  <= newest_index;
          newest_valid <= 1'b0;
          took_newest  <= 1'b1;
        end
      end else if (msg_in_pop && is_request) begin
        msg_out_push  <= 1'b1;
        msg_out_data  <= {MSG_GRANT, 26'd0, free_index};
      end else if (msg_in_pop && is_done) begin
        if (newest_valid && newest_index != done_index)
          ev_dropped <= 1'b1;
        newest_valid <= 1'b1;
        newest_index <= done_index;
      end
    end

endmodule
