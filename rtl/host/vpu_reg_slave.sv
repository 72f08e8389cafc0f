// Register bus slave of one domain, behind the host request and acknowledge crossing.
module vpu_reg_slave #(
  parameter int DATA_STAGES = 1      // registers from reg_addr to reg_rdata and reg_err, 1 or 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,           // host domain, asynchronous
  input  logic [45:0] req_payload,   // {tag, write, addr[11:0], wdata[31:0]}
  output logic        ack,
  output logic [33:0] ack_payload,   // {tag, error, rdata[31:0]}
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  if (DATA_STAGES < 1 || DATA_STAGES > 2) begin : g_stages_check
    $error("vpu_reg_slave: DATA_STAGES must be 1 or 2");
  end

  logic req_seen;

  vpu_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  typedef enum logic [2:0] {
    WAIT_LOW,   // out of reset, a request raised before it is ignored
    IDLE,
    STROBE,
    SETTLE,     // second register stage of the register file
    SAMPLE,
    ACKED
  } state_t;

  state_t     state;
  logic [1:0] settled;   // the synchronizer holds real samples once both bits are set

  // Kept, because these two flops equal the domain's reset synchronizer, and
  // a merge would leave one flop under two crossing roles.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) settled <= '0;
    else        settled <= {settled[0], 1'b1};

  // The synchronizer leaves reset reading low, so a request that is already
  // raised only shows two clocks later. WAIT_LOW ignores it until then.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state   <= WAIT_LOW;
      ack     <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW:
          if (settled[1] && !req_seen) state <= IDLE;
        IDLE:
          if (req_seen) state <= STROBE;
        STROBE:
          state <= DATA_STAGES > 1 ? SETTLE : SAMPLE;
        SETTLE:
          state <= SAMPLE;
        SAMPLE: begin
          ack   <= 1'b1;
          state <= ACKED;
        end
        ACKED:
          if (!req_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        default:
          state <= WAIT_LOW;
      endcase
    end

  // PAYLOADS
  // The payload has been stable since the request rose, two clocks before
  // it is seen here.
  (* vpu_crossing = "register payload" *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
    end else begin
      reg_wr <= state == IDLE && req_seen && req_payload[44];
      reg_rd <= state == IDLE && req_seen && !req_payload[44];
    end

  logic tag;

  (* vpu_crossing = "register payload" *)
  always_ff @(posedge clk)
    if (state == IDLE && req_seen) begin
      tag       <= req_payload[45];
      reg_addr  <= req_payload[43:32];
      reg_wdata <= req_payload[31:0];
    end

  // The answer carries the tag of the request it was taken from, so the
  // master can tell an access held over a clock stop from its current one.
  (* vpu_crossing = "register payload" *)
  always_ff @(posedge clk)
    if (state == SAMPLE)
      ack_payload <= {tag, reg_err, reg_rdata};

endmodule
