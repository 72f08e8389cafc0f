// Capture domain registers.
module regs_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,       // power-on and SOFT_RESET bit 0 only

  // local register bus
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // status
  input  logic        status_locked,
  input  logic        status_parity,
  input  logic        status_progressive,
  input  logic [11:0] status_line_length,
  input  logic [1:0]  status_line_family,

  // events
  input  logic        ev_fields,
  input  logic        ev_trs_errors,
  input  logic        ev_line_errors,
  input  logic        ev_field_errors,
  input  logic        ev_overflows,

  output logic [31:0] cfg_scratch
);

  logic [31:0] fields;
  logic [31:0] trs_errors;
  logic [31:0] line_errors;
  logic [31:0] field_errors;
  logic [31:0] overflows;

  // COUNTERS AND WRITES
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fields      <= '0;
      overflows   <= '0;
      cfg_scratch <= '0;
    end else begin
      if (ev_fields)    fields    <= fields + 1'b1;
      if (ev_overflows) overflows <= overflows + 1'b1;
      if (reg_wr && reg_addr == 12'h006) cfg_scratch <= reg_wdata;
    end

  // ERROR COUNTERS
  // These keep their counts through the loss hold. Their events come from
  // flops on rst_n, which the hold clears only after the clock has stopped,
  // so no event is cut near an edge.
  always_ff @(posedge clk or negedge count_rst_n)
    if (!count_rst_n) begin
      trs_errors   <= '0;
      line_errors  <= '0;
      field_errors <= '0;
    end else begin
      if (ev_trs_errors)   trs_errors   <= trs_errors + 1'b1;
      if (ev_line_errors)  line_errors  <= line_errors + 1'b1;
      if (ev_field_errors) field_errors <= field_errors + 1'b1;
    end

  // READ
  logic [31:0] read_value;
  logic        read_hit;

  always_comb begin
    read_hit   = 1'b1;
    read_value = '0;
    case (reg_addr)
      12'h000: read_value = {29'b0, status_progressive, status_parity, status_locked};
      12'h001: read_value = fields;
      12'h002: read_value = trs_errors;
      12'h003: read_value = line_errors;
      12'h004: read_value = field_errors;
      12'h005: read_value = overflows;
      12'h006: read_value = cfg_scratch;
      12'h007: read_value = {14'b0, status_line_family, 4'b0, status_line_length};
      default: read_hit   = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_err   <= 1'b0;
    end else if (reg_wr || reg_rd) begin
      reg_rdata <= reg_rd ? read_value : '0;
      reg_err   <= !read_hit;
    end

endmodule
