// Core domain registers.
module regs_core (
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
  input  logic        status_input_lost,
  input  logic [1:0]  status_history_valid,   // index is the parity
  input  logic        status_job_running,
  input  logic        status_stale,
  input  logic [31:0] last_job,

  // events
  input  logic        ev_jobs,
  input  logic        ev_jobs_abandoned,
  input  logic        ev_loss_events,

  // registers of the compositor and the I2C master
  input  logic [31:0] unit_read_value,
  input  logic        unit_read_hit,

  output logic        cfg_control,            // start jobs
  output logic [11:0] cfg_di_coring,
  output logic [1:0]  cfg_di_mode,
  output logic [15:0] cfg_di_weights,
  output logic [7:0]  cfg_di_gain,
  output logic [6:0]  cfg_di_vtap,
  output logic [9:0]  cfg_di_edge,
  output logic [31:0] cfg_scratch
);

  logic [31:0] jobs;
  logic [31:0] jobs_abandoned;
  logic [31:0] loss_events;

  // COUNTERS AND WRITES
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      jobs           <= '0;
      jobs_abandoned <= '0;
      loss_events    <= '0;
      cfg_control    <= 1'b1;
      cfg_di_coring  <= 12'd16;
      cfg_di_mode    <= 2'd0;
      cfg_di_weights <= 16'h4424;
      cfg_di_gain    <= 8'd160;
      cfg_di_vtap    <= 7'd72;
      cfg_di_edge    <= 10'd32;
      cfg_scratch    <= '0;
    end else begin
      if (ev_jobs)           jobs           <= jobs + 1'b1;
      if (ev_jobs_abandoned) jobs_abandoned <= jobs_abandoned + 1'b1;
      if (ev_loss_events)    loss_events    <= loss_events + 1'b1;
      if (reg_wr)
        case (reg_addr)
          12'h000: cfg_control   <= reg_wdata[0];
          12'h001: cfg_di_coring  <= reg_wdata[11:0];
          12'h007: cfg_scratch    <= reg_wdata;
          12'h008: cfg_di_mode    <= reg_wdata[1:0];
          12'h009: cfg_di_weights <= reg_wdata[15:0];
          12'h00A: cfg_di_gain    <= reg_wdata[7:0];
          12'h00B: cfg_di_vtap    <= reg_wdata[6:0];
          12'h00C: cfg_di_edge    <= reg_wdata[9:0];
          default: ;
        endcase
    end

  // READ
  logic [31:0] read_value;
  logic        read_hit;

  always_comb begin
    read_hit   = 1'b1;
    read_value = '0;
    case (reg_addr)
      12'h000: read_value = {31'b0, cfg_control};
      12'h001: read_value = {20'b0, cfg_di_coring};
      12'h002: read_value = {27'b0, status_stale, status_job_running, status_history_valid, status_input_lost};
      12'h003: read_value = jobs;
      12'h004: read_value = jobs_abandoned;
      12'h005: read_value = loss_events;
      12'h006: read_value = last_job;
      12'h007: read_value = cfg_scratch;
      12'h008: read_value = {30'b0, cfg_di_mode};
      12'h009: read_value = {16'b0, cfg_di_weights};
      12'h00A: read_value = {24'b0, cfg_di_gain};
      12'h00B: read_value = {25'b0, cfg_di_vtap};
      12'h00C: read_value = {22'b0, cfg_di_edge};
      default: begin
        read_hit   = unit_read_hit;
        read_value = unit_read_value;
      end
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
