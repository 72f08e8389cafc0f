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
  // The address is decoded into a registered select first, and the data is
  // taken one clock later, so no path from the slave's address register to
  // the counters carries logic at both ends. The memory domain's slave waits
  // for the second stage (DATA_STAGES 2).
  logic [5:0] read_select;   // one-hot, zero for a write or a missing register
  logic       read_miss;
  logic       access;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_select <= '0;
      read_miss   <= 1'b0;
      access      <= 1'b0;
    end else begin
      access      <= reg_wr || reg_rd;
      read_miss   <= reg_addr > 12'h005;
      read_select <= '0;
      if (reg_rd && reg_addr <= 12'h005)
        read_select[reg_addr[2:0]] <= 1'b1;
    end

  logic [31:0] read_value;

  always_comb
    read_value = ({32{read_select[0]}} & {30'b0, status_init_b, status_init_a})
               | ({32{read_select[1]}} & fw_fields)
               | ({32{read_select[2]}} & fw_dropped)
               | ({32{read_select[3]}} & refresh_a)
               | ({32{read_select[4]}} & refresh_b)
               | ({32{read_select[5]}} & cfg_scratch);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_err   <= 1'b0;
    end else if (access) begin
      reg_rdata <= read_value;
      reg_err   <= read_miss;
    end

endmodule
