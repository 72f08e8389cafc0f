// Dual-clock FIFO with Gray pointers, closed while either side is in reset.
module vpu_dcfifo #(
  parameter int WIDTH   = 32,
  parameter int DEPTH   = 512,
  parameter bit USE_RAM = 1,
  parameter bit HEAD_REG = 0   // RAM variant: head word in a flop register, one more clock of latency
) (
  // write side
  input  logic                   wclk,
  input  logic                   w_por_n,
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
  input  logic                   r_por_n,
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

  if (DEPTH < 2 || (DEPTH & (DEPTH - 1)) != 0) begin : g_depth_check
    $error("vpu_dcfifo: DEPTH must be a power of two, at least 2");
  end

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own XOR reduction. The mapper can still share them into
  // a ripple through every bit where it sees slack, so keep this decode off
  // paths that also carry other logic.
  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    for (int i = 0; i <= AW; i++)
      value[i] = ^(gray >> i);
    return value;
  endfunction

  // Pointers of six bits or more are decoded over two clocks, because the
  // mapper turned the one-clock decode of a ten-bit pointer into a ripple of
  // nine LUTs. Each step is one LUT deep: the first folds every bit with up
  // to three bits above it, the second XORs every fourth fold.
  localparam bit SPLIT_DECODE = AW >= 5;

  function automatic logic [AW:0] gray_fold(input logic [AW:0] gray);
    logic [AW:0] fold;
    for (int i = 0; i <= AW; i++)
      fold[i] = ^((gray >> i) & (AW + 1)'(4'hF));
    return fold;
  endfunction

  function automatic logic [AW:0] fold_to_binary(input logic [AW:0] fold);
    logic [AW:0] value;
    for (int i = 0; i <= AW; i++) begin
      value[i] = 1'b0;
      for (int j = i; j <= AW; j += 4)
        value[i] ^= fold[j];
    end
    return value;
  endfunction

  // CLEAR HANDSHAKE
  logic w_clear_req, w_clear_ack, w_clear;
  logic r_clear_req, r_clear_ack, r_clear;

  vpu_fifo_clear u_wclear (
    .clk       (wclk),
    .por_n     (w_por_n),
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
    .por_n     (r_por_n),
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
  logic [AW:0] rbin_seen;    // decoded read pointer, one or two clocks behind rgray_seen
  logic [AW:0] w_used;
  logic [AW:0] used_held, used_pushed;
  logic        push;

  vpu_sync #(.WIDTH(AW + 1), .CROSSING("Gray pointer")) u_rptr_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rgray),
    .q     (rgray_seen)
  );

  // The used count is a flop, taken against a read pointer decoded one or two
  // clocks earlier. It is exact for our own pushes and late only for pops, so
  // it never reads below the words held, and full is its top bit.
  assign wr_full  = !w_open || w_used[AW];
  assign wr_count = w_open ? w_used : '0;
  assign push     = wr_en && !wr_full;

  always_ff @(posedge wclk)
    if (w_clear) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (push) begin
      wbin  <= wbin + 1'b1;
      wgray <= to_gray(wbin + 1'b1);
    end

  // The pointer copy still shows the far side's old pointer until the far
  // side has cleared, so the decoded copy and the count are held at zero
  // for as long as this side is closed, not only in the clear clock.
  if (SPLIT_DECODE) begin : g_rdecode_split
    logic [AW:0] rfold_seen;

    always_ff @(posedge wclk)
      if (!w_open) begin
        rfold_seen <= '0;
        rbin_seen  <= '0;
      end else begin
        rfold_seen <= gray_fold(rgray_seen);
        rbin_seen  <= fold_to_binary(rfold_seen);
      end
  end else begin : g_rdecode
    always_ff @(posedge wclk)
      if (!w_open) rbin_seen <= '0;
      else         rbin_seen <= from_gray(rgray_seen);
  end

  // Both counts are formed from flops and push only chooses between them,
  // because push comes late from the client and would otherwise ripple
  // through the subtraction.
  assign used_held   = wbin - rbin_seen;
  assign used_pushed = used_held + 1'b1;

  always_ff @(posedge wclk)
    if (!w_open) w_used <= '0;
    else         w_used <= push ? used_pushed : used_held;

  // READ POINTER
  logic [AW:0] rbin;
  logic [AW:0] wgray_seen;
  logic        pop;

  vpu_sync #(.WIDTH(AW + 1), .CROSSING("Gray pointer")) u_wptr_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wgray),
    .q     (wgray_seen)
  );

  assign pop = rd_en && !rd_empty;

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
  assign store = wr_en && !w_used[AW];

  if (USE_RAM) begin : g_ram
    // The writer sees the pop pointer, so a slot is reused only after its
    // word has been popped.
    logic [AW:0]      fetch_bin, fetch_gray;
    logic [AW:0]      wbin_seen;    // decoded write pointer, one or two clocks behind wgray_seen
    logic [WIDTH-1:0] ram_data;
    logic             head_valid;
    logic             fetch;

    if (HEAD_REG) begin : g_head_reg
      // A flop register is the head and the RAM output register holds the
      // word behind it. The block RAM's clock-to-output is most of a memory
      // clock, so it then drives only the head register and never a client.
      logic [WIDTH-1:0] head;
      logic             ram_valid;   // the RAM output holds a word for the head
      logic             advance;     // RAM output word moves to the head
      logic [AW:0]      fetch_gray_next;
      logic             more;        // a word is written beyond the fetch pointer

      // The head stage follows rd_en without the open flag, which comes late
      // from the clear handshake and fed the enables of the whole head. While
      // open the two agree. While closed the stage may move, but every
      // closure clears this side before it opens again.
      assign advance = ram_valid && (!head_valid || rd_en);
      assign fetch   = more && (!ram_valid || advance);

      // The fetch compare is registered, so the fetch enable that drives the
      // whole head register starts from a flop. It is taken against the
      // pointer that the fetch of this clock leaves, and against a write
      // pointer that can only have moved on since, so it never claims a word
      // that is not there. A new word is fetched one clock later.
      always_ff @(posedge rclk)
        if (r_clear) fetch_gray_next <= to_gray((AW + 1)'(1));
        else if (fetch) fetch_gray_next <= to_gray(fetch_bin + (AW + 1)'(2));

      always_ff @(posedge rclk)
        if (!r_open) more <= 1'b0;
        else if (fetch) more <= fetch_gray_next != wgray_seen;
        else more <= fetch_gray != wgray_seen;

      always_ff @(posedge rclk)
        if (r_clear) begin
          ram_valid  <= 1'b0;
          head_valid <= 1'b0;
        end else begin
          ram_valid  <= fetch || (ram_valid && !advance);
          head_valid <= advance || (head_valid && !rd_en);
        end

      always_ff @(posedge rclk)
        if (advance) head <= ram_data;

      assign rd_data = head;
    end else begin : g_head_ram
      // The RAM output register is the head of the FIFO
      assign fetch = r_open && fetch_gray != wgray_seen && (!head_valid || pop);

      always_ff @(posedge rclk)
        if (r_clear)
          head_valid <= 1'b0;
        else if (fetch)
          head_valid <= 1'b1;
        else if (pop)
          head_valid <= 1'b0;

      assign rd_data = ram_data;
    end

    (* vpu_crossing = "FIFO RAM" *)
    always_ff @(posedge rclk)
      if (r_clear)    fetch_bin <= '0;
      else if (fetch) fetch_bin <= fetch_bin + 1'b1;

    always_ff @(posedge rclk)
      if (r_clear)    fetch_gray <= '0;
      else if (fetch) fetch_gray <= to_gray(fetch_bin + 1'b1);

    vpu_ram_dp #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_ram (
      .wclk  (wclk),
      .we    (store),
      .waddr (wbin[AW-1:0]),
      .wdata (wr_data),
      .rclk  (rclk),
      .re    (fetch),
      .raddr (fetch_bin[AW-1:0]),
      .rdata (ram_data)
    );

    // The count uses a write pointer decoded late, which keeps the decoder
    // off the reader's count. The head becomes valid one clock after its
    // fetch, or two with the head register, and the fetch is decided against
    // the undecoded pointer, so the decode may take as many clocks as the
    // head does and the count is still at least 1 with a valid head. The
    // copy is held at zero while closed for the reason given at the write
    // pointer.
    if (SPLIT_DECODE && HEAD_REG) begin : g_wdecode_split
      logic [AW:0] wfold_seen;

      always_ff @(posedge rclk)
        if (!r_open) begin
          wfold_seen <= '0;
          wbin_seen  <= '0;
        end else begin
          wfold_seen <= gray_fold(wgray_seen);
          wbin_seen  <= fold_to_binary(wfold_seen);
        end
    end else begin : g_wdecode
      always_ff @(posedge rclk)
        if (!r_open) wbin_seen <= '0;
        else         wbin_seen <= from_gray(wgray_seen);
    end

    assign rd_empty = !r_open || !head_valid;
    assign rd_count = rd_empty ? '0 : wbin_seen - rbin;

  end else begin : g_flops
    // The storage is a packed array, because synthesis drops the attributes
    // of a memory that it maps to flops.
    logic [DEPTH-1:0][WIDTH-1:0] slots;

    (* vpu_crossing = "FIFO storage" *)
    always_ff @(posedge wclk)
      if (store) slots[wbin[AW-1:0]] <= wr_data;

    assign rd_data  = slots[rbin[AW-1:0]];
    assign rd_empty = !r_open || wgray_seen == rgray;
    assign rd_count = r_open ? from_gray(wgray_seen) - rbin : '0;
  end

endmodule
