// Memory client for the channel testbench: random bursts checked against a shadow copy.
`timescale 1ns/1ps

module mem_client #(
  parameter int PORT     = 0,
  parameter int OPS      = 200,
  parameter bit SCRIPT   = 0,     // run the mid-burst reset cases after the first OPS
  parameter int CMD_RATE = 70,    // percent of clocks a command is offered
  parameter int WR_RATE  = 80,
  parameter int RD_RATE  = 70
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        reset_request,
  input  logic        start,
  input  logic        keep_going,
  input  logic        burst_busy,     // memory side, used only to time the resets

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [23:0] cmd_addr,
  output logic [8:0]  cmd_len,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [31:0] wr_data,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [31:0] rd_data,
  input  logic        port_open,
  input  logic        far_reset,
  input  logic        wr_ack,

  output int          passed,
  output int          failed,
  output int          errors,
  output int          words_checked,
  output int          bursts,
  output int          far_resets,
  output int          boundary,       // words of the interrupted write that reached the SDRAM
  output bit          script_done,
  output bit          done
);

  import mem_tb_pkg::*;

  typedef struct packed {
    logic        write;
    logic [23:0] addr;
    logic [8:0]  len;
  } op_t;

  typedef struct packed {
    logic        capture;
    logic [23:0] word;
    logic [31:0] data;
  } expect_t;

  op_t         cmd_q [$];
  logic [31:0] wdata_q [$];
  expect_t     exp_q [$];
  logic [31:0] got_q [$];
  logic [31:0] shadow [int];
  int          acks_owed;
  int          epoch;
  bit          first_word_check;   // next word must be the first of a new read

  task automatic error(input string msg);
    errors++;
    if (errors <= 10) $display("%t ERROR port %0d: %s", $realtime, PORT, msg);
  endtask

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS port %0d %s", PORT, name);
    end else begin
      failed++;
      $display("FAIL port %0d %s", PORT, name);
    end
  endtask

  function automatic int block_addr(input int region, input int block);
    return ((PORT * 16 + region) * 16 + block) * 256;
  endfunction

  function automatic logic [31:0] expected(input int word);
    if (shadow.exists(word)) return shadow[word];
    return initial_word(word);
  endfunction

  function automatic void flush();
    cmd_q.delete();
    wdata_q.delete();
    exp_q.delete();
    acks_owed = 0;
  endfunction

  // QUEUEING
  task automatic queue_write(input int word, input int len, input int pattern);
    logic [31:0] data;
    cmd_q.push_back({1'b1, 24'(word), 9'(len)});
    for (int i = 0; i < len; i++) begin
      data = pattern < 0 ? $urandom : pattern_word(pattern, i);
      wdata_q.push_back(data);
      shadow[word + i] = data;
    end
  endtask

  task automatic queue_read(input int word, input int len, input bit capture);
    cmd_q.push_back({1'b0, 24'(word), 9'(len)});
    for (int i = 0; i < len; i++)
      exp_q.push_back({capture, 24'(word + i), expected(word + i)});
  endtask

  task automatic random_op();
    int block, offset, len;
    block = $urandom_range(15);
    if ($urandom_range(3) == 0) begin
      offset = 0;
      len    = 256;
    end else begin
      offset = $urandom_range(255);
      len    = $urandom_range(256 - offset, 1);
    end
    if ($urandom_range(1) == 1)
      queue_write(block_addr(epoch, block) + offset, len, -1);
    else
      queue_read(block_addr(epoch, block) + offset, len, 1'b0);
  endtask

  task automatic wait_drain(input string name);
    int cycles = 0;
    while (cmd_q.size() != 0 || cmd_valid || wdata_q.size() != 0 || exp_q.size() != 0 || acks_owed != 0) begin
      @(posedge clk);
      cycles++;
      if (cycles == 400000) begin
        error($sformatf("%s: no progress, %0d commands, %0d words, %0d reads, %0d acks left",
                        name, cmd_q.size(), wdata_q.size(), exp_q.size(), acks_owed));
        flush();
      end
    end
  endtask

  // COMMAND DRIVER
  // A far reset drops every outstanding request
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (far_reset) begin
      far_resets++;
      epoch++;
      flush();
      cmd_valid <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        if (cmd_write) acks_owed++;
        bursts++;
        void'(cmd_q.pop_front());
      end
      if (!cmd_valid || cmd_ready) begin
        if (cmd_q.size() != 0 && $urandom_range(99) < CMD_RATE) begin
          cmd_valid <= 1'b1;
          {cmd_write, cmd_addr, cmd_len} <= cmd_q[0];
        end else begin
          cmd_valid <= 1'b0;
        end
      end
    end

  // WRITE DATA DRIVER
  always @(posedge clk or negedge rst_n)
    if (!rst_n || far_reset) begin
      wr_valid <= 1'b0;
    end else begin
      if (wr_valid && wr_ready)
        void'(wdata_q.pop_front());
      if (!wr_valid || wr_ready) begin
        if (wdata_q.size() != 0 && $urandom_range(99) < WR_RATE) begin
          wr_valid <= 1'b1;
          wr_data  <= wdata_q[0];
        end else begin
          wr_valid <= 1'b0;
        end
      end
    end

  // READ CHECKER
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      if (rd_valid && rd_ready) begin
        if (exp_q.size() == 0) begin
          error($sformatf("read word %h with none outstanding", rd_data));
        end else begin
          if (exp_q[0].capture)
            got_q.push_back(rd_data);
          else if (rd_data !== exp_q[0].data)
            error($sformatf("read %h at %h, expected %h", rd_data, exp_q[0].word, exp_q[0].data));
          else
            words_checked++;
          if (first_word_check && !exp_q[0].capture && rd_data === exp_q[0].data)
            first_word_check = 1'b0;
          void'(exp_q.pop_front());
        end
      end
      rd_ready <= $urandom_range(99) < RD_RATE;
    end

  always @(posedge clk)
    if (rst_n && wr_ack) begin
      if (acks_owed == 0) error("write acknowledge with no write outstanding");
      else acks_owed--;
    end

  // RESET CASES
  localparam int PATTERN_OLD   = 8'h50;
  localparam int PATTERN_READ  = 8'h51;
  localparam int PATTERN_OTHER = 8'h52;
  localparam int PATTERN_NEW   = 8'hD1;
  localparam int PATTERN_FIRST = 8'hD2;

  task automatic client_reset(input int delay);
    wait (burst_busy);
    repeat (delay) @(posedge clk);
    reset_request = 1'b1;
    @(negedge rst_n);
    flush();
  endtask

  task automatic client_release(output bit busy_at_open);
    repeat (8) @(posedge clk);
    reset_request = 1'b0;
    @(posedge rst_n);
    while (!port_open) @(posedge clk);
    busy_at_open = burst_busy;
  endtask

  task automatic reset_cases();
    int  region = 12;
    int  s0 = block_addr(region, 0);
    int  s1 = block_addr(region, 3);
    int  s2 = block_addr(region, 5);
    int  s3 = block_addr(region, 6);
    int  errors_before;
    bit  busy_at_open;
    bit  shape_ok;

    // Known contents
    queue_write(s0, 256, PATTERN_OLD);
    queue_write(s1, 256, PATTERN_OTHER);
    queue_write(s2, 256, PATTERN_READ);
    wait_drain("prefill");

    // Reset in the middle of a write burst, with a read queued behind it.
    // The accesses after the reset are queued while the reset is held, so
    // they are offered in the first clock after it ends.
    for (int i = 0; i < 256; i++) wdata_q.push_back(pattern_word(PATTERN_NEW, i));
    cmd_q.push_back({1'b1, 24'(s0), 9'd256});
    cmd_q.push_back({1'b0, 24'(s1), 9'd256});
    client_reset(40);
    cmd_q.push_back({1'b0, 24'(s0), 9'd256});
    for (int i = 0; i < 256; i++) exp_q.push_back({1'b1, 24'(s0 + i), 32'h0});
    got_q.delete();
    queue_write(s3, 16, PATTERN_FIRST);
    queue_read(s3, 16, 1'b0);
    errors_before = errors;
    client_release(busy_at_open);
    check("write reset: port stays closed until its burst ends", !busy_at_open);
    wait_drain("write reset");

    boundary = 0;
    while (boundary < got_q.size() && got_q[boundary] === pattern_word(PATTERN_NEW, boundary))
      boundary++;
    shape_ok = got_q.size() == 256 && boundary > 0 && boundary < 256;
    for (int i = boundary; i < got_q.size(); i++)
      if (got_q[i] !== pattern_word(PATTERN_OLD, i)) shape_ok = 1'b0;
    $display("write reset: %0d of 256 words written before the mask", boundary);
    check("write reset: new words then old words, no stale read", shape_ok);
    check("write reset: access in the first clock after reset", errors == errors_before);
    for (int i = 0; i < 256; i++)
      shadow[s0 + i] = i < boundary ? pattern_word(PATTERN_NEW, i) : pattern_word(PATTERN_OLD, i);

    // Reset in the middle of a read burst
    queue_read(s2, 256, 1'b0);
    client_reset(50);
    queue_read(s0, 256, 1'b0);
    first_word_check = 1'b1;
    errors_before = errors;
    client_release(busy_at_open);
    check("read reset: port stays closed until its burst ends", !busy_at_open);
    wait_drain("read reset");
    check("read reset: no stale word after the reopen", errors == errors_before && !first_word_check);
  endtask

  // MAIN
  initial begin
    reset_request = 1'b0;
    passed = 0;
    failed = 0;
    errors = 0;
    words_checked = 0;
    bursts = 0;
    far_resets = 0;
    boundary = 0;
    script_done = 1'b0;
    done = 1'b0;
    acks_owed = 0;
    epoch = 0;
    first_word_check = 1'b0;
    cmd_write = 1'b0;
    cmd_addr = '0;
    cmd_len = '0;
    wr_data = '0;

    wait (start);
    @(posedge clk);
    for (int n = 0; n < OPS; n++) begin
      while (cmd_q.size() >= 4) @(posedge clk);
      random_op();
    end
    wait_drain("random");

    if (SCRIPT) begin
      reset_cases();
      epoch = 13;
    end
    script_done = 1'b1;

    while (keep_going) begin
      while (cmd_q.size() >= 4 && keep_going) @(posedge clk);
      if (keep_going) random_op();
    end
    wait_drain("final");

    check("data", errors == 0 && words_checked > 0);
    done = 1'b1;
  end

endmodule
