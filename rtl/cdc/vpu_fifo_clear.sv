// One side of the four-phase clear handshake of a dual-clock FIFO.
module vpu_fifo_clear (
  input  logic clk,
  input  logic por_n,      // power-on reset of this domain only
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,      // also sampled by u_reset_sync
  /* verilator lint_on SYNCASYNCNET */
  input  logic hold,       // delay our clear and acknowledge
  input  logic far_req,    // far side, asynchronous
  input  logic far_ack,    // far side, asynchronous
  output logic clear_req,
  output logic clear_ack,
  output logic clear,      // clear our pointers at this edge
  output logic open,
  output logic far_reset
);

  logic far_req_seen;
  logic far_ack_seen;

  // The two lines belong to separate handshakes, so each has a synchronizer
  // of its own and no order between them is assumed.
  vpu_sync #(.CROSSING("FIFO clear")) u_req_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (far_req),
    .q     (far_req_seen)
  );

  vpu_sync #(.CROSSING("FIFO clear")) u_ack_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (far_ack),
    .q     (far_ack_seen)
  );

  // The handshake flops take only the power-on reset, so a domain reset can
  // never cut a handshake short. They see the domain reset through two flops
  // of this clock, because its assertion is asynchronous.
  logic rst_seen;
  logic in_reset;

  vpu_sync u_reset_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (rst_n),
    .q     (rst_seen)
  );

  assign in_reset = !rst_seen;

  // STATE
  logic req_cleared;    // pointers cleared, clear_req falls next
  logic wait_ack_low;
  logic want;           // a reset came after our clear, request again
  logic ack_cleared;    // pointers cleared, clear_ack rises next
  logic far_pending;    // the clear in progress was requested by the far side
  logic reset_unseen;   // domain reset released before in_reset showed it

  logic req_clear;
  logic ack_clear;

  assign req_clear = clear_req && !req_cleared && far_ack_seen && !in_reset && !hold;
  assign ack_clear = far_req_seen && !clear_ack && !ack_cleared && !in_reset && !hold;
  assign clear     = req_clear || ack_clear;

  // NEXT STATE
  logic clear_req_next, req_cleared_next, wait_ack_low_next, want_next;
  logic clear_ack_next, ack_cleared_next, far_pending_next;
  logic settled;   // no clear of our own in progress, registered

  always_comb begin
    clear_req_next    = clear_req;
    req_cleared_next  = req_cleared;
    wait_ack_low_next = wait_ack_low;
    want_next         = want;
    clear_ack_next    = clear_ack;
    ack_cleared_next  = ack_cleared;
    far_pending_next  = far_pending;

    // own request
    if (req_clear)
      req_cleared_next = 1'b1;
    if (req_cleared) begin
      clear_req_next    = 1'b0;
      req_cleared_next  = 1'b0;
      wait_ack_low_next = 1'b1;
    end
    if (wait_ack_low && !far_ack_seen)
      wait_ack_low_next = 1'b0;

    // A reset after our clear needs one more handshake, and the request is
    // raised only once the acknowledge of the last one has fallen.
    if (in_reset && (req_cleared || wait_ack_low))
      want_next = 1'b1;
    if ((in_reset || want) && !clear_req && !wait_ack_low) begin
      clear_req_next = 1'b1;
      want_next      = 1'b0;
    end

    // far request
    if (ack_clear)
      ack_cleared_next = 1'b1;
    if (ack_cleared) begin
      clear_ack_next   = 1'b1;
      ack_cleared_next = 1'b0;
      far_pending_next = 1'b1;
    end
    if (clear_ack && !far_req_seen)
      clear_ack_next = 1'b0;
    if (open)
      far_pending_next = 1'b0;
  end

  // HANDSHAKE, POWER-ON RESET
  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      clear_req    <= 1'b1;
      req_cleared  <= 1'b0;
      wait_ack_low <= 1'b0;
      want         <= 1'b0;
      clear_ack    <= 1'b0;
      ack_cleared  <= 1'b0;
    end else begin
      clear_req    <= clear_req_next;
      req_cleared  <= req_cleared_next;
      wait_ack_low <= wait_ack_low_next;
      want         <= want_next;
      clear_ack    <= clear_ack_next;
      ack_cleared  <= ack_cleared_next;
    end

  // OPEN STATE, DOMAIN RESET
  // The domain reset closes this side at once. When the first flop of
  // u_reset_sync misses a short reset, the reset ends before in_reset rises,
  // so reset_unseen keeps the side closed until in_reset has shown it. rst_n
  // must come from a vpu_reset_sync of this clock, or a pulse between two
  // edges is never seen and the side stays closed.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      far_pending  <= 1'b0;
      settled      <= 1'b0;
      reset_unseen <= 1'b1;
    end else begin
      far_pending  <= far_pending_next;
      settled      <= !clear_req_next && !wait_ack_low_next && !want_next && !ack_cleared_next &&
                      !clear_ack_next && !in_reset && !reset_unseen;
      reset_unseen <= reset_unseen && !in_reset;
    end

  // Open is one flop and the far request, because the memory side ANDs the
  // opens of several FIFOs into a port open that the arbiter uses in the
  // same clock.
  assign open      = settled && !far_req_seen;
  assign far_reset = open && far_pending;

endmodule
