// Unit testbench of the triple-buffer owner with scripted core messages.
`timescale 1ns / 1ps

module tb_output_buffer_owner;

  localparam logic [31:0] REQUEST = 32'h4000_0000;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frame_start = 1'b0;
  logic        msg_in_pop;
  logic [31:0] msg_in_data = '0;
  logic        msg_in_empty = 1'b1;
  logic        msg_out_push;
  logic [31:0] msg_out_data;
  logic        msg_out_full = 1'b0;
  logic        shown_valid;
  logic [1:0]  shown_index;
  logic        took_newest;
  logic        ev_dropped;

  always #6.734 clk = ~clk;

  output_buffer_owner dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // MESSAGE FIFO MODELS
  // The input FIFO shows its next head in the clock after a pop
  logic [31:0] in_q [$];
  logic [31:0] out_q [$];
  int          pops_on_frame_start = 0;
  int          pushes_while_full = 0;
  int          drops_seen = 0;

  always @(posedge clk) begin
    if (msg_in_pop && in_q.size() > 0) void'(in_q.pop_front());
    if (msg_out_push) begin
      if (msg_out_full) pushes_while_full++;
      else out_q.push_back(msg_out_data);
    end
    if (msg_in_pop && frame_start) pops_on_frame_start++;
    if (rst_n) drops_seen += int'(ev_dropped);
    msg_in_empty <= (in_q.size() == 0);
    msg_in_data  <= (in_q.size() > 0) ? in_q[0] : 32'h0;
  end

  function automatic logic [31:0] done_msg(input int buffer);
    return {4'h5, 26'b0, 2'(buffer)};
  endfunction

  function automatic logic [31:0] grant_msg(input int buffer);
    return {4'h6, 26'b0, 2'(buffer)};
  endfunction

  task automatic send(input logic [31:0] message);
    @(negedge clk);
    in_q.push_back(message);
  endtask

  task automatic frame();
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic expect_grant(input string name, input int buffer);
    bit got = 0;
    logic [31:0] message = '0;
    for (int i = 0; i < 20 && !got; i++) begin
      @(posedge clk);
      if (out_q.size() > 0) begin
        message = out_q.pop_front();
        got = 1;
      end
    end
    if (got && message != grant_msg(buffer)) $display("  got %h", message);
    check(name, got && message == grant_msg(buffer));
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Normal rotation
    send(REQUEST);
    expect_grant("first REQUEST granted buffer 0", 0);
    send(done_msg(0));
    repeat (4) @(posedge clk);
    check("nothing shown before the first frame start", !shown_valid);
    frame();
    repeat (2) @(posedge clk);
    check("frame start shows the NEWEST buffer", shown_valid && shown_index == 2'd0);

    send(REQUEST);
    expect_grant("SHOWING buffer is not granted", 1);
    send(done_msg(1));
    send(REQUEST);
    expect_grant("NEWEST and SHOWING buffers are not granted", 2);
    send(done_msg(2));
    repeat (4) @(posedge clk);
    check("NEWEST never shown counts as dropped", drops_seen == 1);
    frame();
    repeat (2) @(posedge clk);
    check("frame start shows the latest DONE", shown_valid && shown_index == 2'd2);

    // GRANT FIFO full: neither REQUEST nor DONE is taken
    @(negedge clk);
    msg_out_full = 1'b1;
    send(REQUEST);
    repeat (20) @(posedge clk);
    check("REQUEST waits while the GRANT FIFO is full", in_q.size() == 1 && out_q.size() == 0);
    @(negedge clk);
    msg_out_full = 1'b0;
    expect_grant("REQUEST answered once the GRANT FIFO has room", 0);

    @(negedge clk);
    msg_out_full = 1'b1;
    send(done_msg(0));
    repeat (20) @(posedge clk);
    check("DONE waits while the GRANT FIFO is full", in_q.size() == 1 && !dut.newest_valid);
    @(negedge clk);
    msg_out_full = 1'b0;
    repeat (4) @(posedge clk);
    check("DONE taken once the GRANT FIFO has room", in_q.size() == 0 && dut.newest_valid
          && dut.newest_index == 2'd0);

    // Back-to-back REQUESTs wait for the GRANT being pushed
    send(REQUEST);
    send(REQUEST);
    expect_grant("first of two REQUESTs", 1);
    expect_grant("second of two REQUESTs", 1);

    // No message on a frame-start clock
    @(negedge clk);
    frame_start = 1'b1;
    send(done_msg(1));
    repeat (6) @(posedge clk);
    check("no message taken while frame start is high", in_q.size() == 1);
    @(negedge clk);
    frame_start = 1'b0;
    repeat (4) @(posedge clk);
    check("message taken after the frame start", in_q.size() == 0 && shown_index == 2'd0
          && dut.newest_valid && dut.newest_index == 2'd1);

    check("no message taken on a frame-start clock", pops_on_frame_start == 0);
    check("no GRANT pushed into a full FIFO", pushes_while_full == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
