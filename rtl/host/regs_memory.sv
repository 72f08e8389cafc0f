// Memory domain registers.
module regs_memory (
  input  logic        clk,
  input  logic        rst_n,

  // local register bus
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // status
  input  logic        status_init_a,
  input  logic        status_init_b,

  // events
  input  logic        ev_fw_fields,
  input  logic        ev_fw_dropped,
  input  logic        ev_refresh_a,
  input  logic        ev_refresh_b,

  output logic [31:0] cfg_scratch
);

  logic [31:0] fw_fields;
  logic [31:0] fw_dropped;
  logic [31:0] refresh_a;
  logic [31:0] refresh_b;

  // COUNTERS AND WRITES
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fw_fields   <= '0;
      fw_dropped  <= '0;
      refresh_a   <= '0;
      refresh_b   <= '0;
      cfg_scratch <= '0;
    end else begin
      if (ev_fw_fields)  fw_fields  <= fw_fields + 1'b1;
      if (ev_fw_dropped) fw_dropped <= fw_dropped + 1'b1;
      if (ev_refresh_a)  refresh_a  <= refresh_a + 1'b1;
      if (ev_refresh_b)  refresh_b  <= refresh_b + 1'b1;
      if (reg_wr && reg_addr == 12'h005) cfg_scratch <= reg_wdata;
    end

  // READ
  logic [31:0] read_value;
  logic        read_hit;

  always_comb begin
    read_hit   = 1'b1;
    read_value = '0;
    case (reg_addr)
      12'h000: read_value = {30'b0, status_init_b, status_init_a};
      12'h001: read_value = fw_fields;
      12'h002: read_value = fw_dropped;
      12'h003: read_value = refresh_a;
      12'h004: read_value = refresh_b;
      12'h005: read_value = cfg_scratch;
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
