// Dual-clock FIFO with Gray pointers, closed while either side is in reset.
module vpu_dcfifo #(
  parameter int WIDTH   = 32,
  parameter int DEPTH   = 512,
  parameter bit USE_RAM = 1
) (
  // write side
  input  logic                   wclk,
  input  logic                   wrst_n,
  input  logic                   w_hold,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_full,
  output logic [$clog2(DEPTH):0] wr_count,
  output logic                   w_open,
  output logic                   w_far_reset,

  // read side
  input  logic                   rclk,
  input  logic                   rrst_n,
  input  logic                   r_hold,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty,
  output logic [$clog2(DEPTH):0] rd_count,
  output logic                   r_open,
  output logic                   r_far_reset
);

  localparam int AW = $clog2(DEPTH);

  // A full FIFO holds pointers that differ in the top two Gray bits only
  localparam logic [AW:0] FULL_MASK = (AW + 1)'(3) << (AW - 1);

  if (DEPTH < 2 || (DEPTH & (DEPTH - 1)) != 0) begin : g_depth_check
    $error("vpu_dcfifo: DEPTH must be a power of two, at least 2");
  end

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    value[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // CLEAR HANDSHAKE
  logic w_clear_req, w_clear_ack, w_clear;
  logic r_clear_req, r_clear_ack, r_clear;

  vpu_fifo_clear u_wclear (
    .clk       (wclk),
    .rst_n     (wrst_n),
    .hold      (w_hold),
    .far_req   (r_clear_req),
    .far_ack   (r_clear_ack),
    .clear_req (w_clear_req),
    .clear_ack (w_clear_ack),
    .clear     (w_clear),
    .open      (w_open),
    .far_reset (w_far_reset)
  );

  vpu_fifo_clear u_rclear (
    .clk       (rclk),
    .rst_n     (rrst_n),
    .hold      (r_hold),
    .far_req   (w_clear_req),
    .far_ack   (w_clear_ack),
    .clear_req (r_clear_req),
    .clear_ack (r_clear_ack),
    .clear     (r_clear),
    .open      (r_open),
    .far_reset (r_far_reset)
  );

  // WRITE POINTER
  // Pointers take no reset. They are cleared only inside the handshake,
  // when the far side is known to be closed.
  logic [AW:0] wbin, wgray;
  logic [AW:0] rgray, rgray_seen;
  logic [AW:0] w_used;
  logic        push;

  vpu_sync #(.WIDTH(AW + 1)) u_rptr_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rgray),
    .q     (rgray_seen)
  );

  // Full is a flop, compared in Gray code against the pointer after this
  // clock's push. The read pointer it uses can only be behind, so full may
  // stay high one clock after a pop but never reads low while full.
  logic        full;
  logic [AW:0] wgray_step;   // write pointer after one more push

  assign wgray_step = to_gray(wbin + 1'b1);
  assign w_used     = wbin - from_gray(rgray_seen);
  assign wr_full    = !w_open || full;
  assign wr_count   = w_open ? w_used : '0;
  assign push       = wr_en && !wr_full;

  always_ff @(posedge wclk)
    if (w_clear) begin
      wbin  <= '0;
      wgray <= '0;
      full  <= 1'b0;
    end else begin
      if (push) begin
        wbin  <= wbin + 1'b1;
        wgray <= wgray_step;
      end
      full <= (push ? wgray_step : wgray) == (rgray_seen ^ FULL_MASK);
    end

  // READ POINTER
  logic [AW:0] rbin;
  logic [AW:0] wgray_seen;
  logic [AW:0] r_avail;
  logic        pop;

  vpu_sync #(.WIDTH(AW + 1)) u_wptr_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wgray),
    .q     (wgray_seen)
  );

  assign r_avail = from_gray(wgray_seen) - rbin;
  assign pop     = rd_en && !rd_empty;

  always_ff @(posedge rclk)
    if (r_clear) begin
      rbin  <= '0;
      rgray <= '0;
    end else if (pop) begin
      rbin  <= rbin + 1'b1;
      rgray <= to_gray(rbin + 1'b1);
    end

  // STORAGE
  // Storage is written without the slow open flag, which gates only the
  // pointers. The slot at the write pointer is outside what the reader can
  // see until the pointer moves, so a word stored while closed is never read.
  logic store;
  assign store = wr_en && !full;

  if (USE_RAM) begin : g_ram
    // The RAM output register is the head of the FIFO. The writer sees the
    // pop pointer, so a slot is reused only after its word has been popped.
    logic [AW:0] fetch_bin, fetch_gray;
    logic        head_valid;
    logic        fetch;

    assign fetch = r_open && fetch_gray != wgray_seen && (!head_valid || pop);

    always_ff @(posedge rclk)
      if (r_clear) begin
        fetch_bin  <= '0;
        fetch_gray <= '0;
        head_valid <= 1'b0;
      end else begin
        if (fetch) begin
          fetch_bin  <= fetch_bin + 1'b1;
          fetch_gray <= to_gray(fetch_bin + 1'b1);
        end
        if (fetch)
          head_valid <= 1'b1;
        else if (pop)
          head_valid <= 1'b0;
      end

    vpu_ram_dp #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_ram (
      .wclk  (wclk),
      .we    (store),
      .waddr (wbin[AW-1:0]),
      .wdata (wr_data),
      .rclk  (rclk),
      .re    (fetch),
      .raddr (fetch_bin[AW-1:0]),
      .rdata (rd_data)
    );

    assign rd_empty = !r_open || !head_valid;
    assign rd_count = rd_empty ? '0 : r_avail;

  end else begin : g_flops
    (* ram_style = "logic" *) logic [WIDTH-1:0] slots [DEPTH];

    always_ff @(posedge wclk)
      if (store) slots[wbin[AW-1:0]] <= wr_data;

    assign rd_data  = slots[rbin[AW-1:0]];
    assign rd_empty = !r_open || wgray_seen == rgray;
    assign rd_count = r_open ? r_avail : '0;
  end

endmodule
