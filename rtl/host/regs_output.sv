// Output domain registers.
module regs_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,

  // local register bus
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // status
  input  logic        status_shown,
  input  logic [1:0]  status_buffer,
  input  logic        status_input_lost,
  input  logic        status_stale,
  input  logic        status_standard,

  // events
  input  logic        ev_frames_shown,
  input  logic        ev_frames_repeated,
  input  logic        ev_frames_dropped,
  input  logic        ev_underflows,
  input  logic        ev_matte_frames,

  output logic        cfg_control,        // LOSS_MATTE
  output logic [23:0] cfg_matte,          // {Y, Cb, Cr}
  output logic        cfg_standard,       // 0 1080p60, 1 1080p50
  output logic [31:0] cfg_scratch
);

  logic [31:0] frames_shown;
  logic [31:0] frames_repeated;
  logic [31:0] frames_dropped;
  logic [31:0] underflows;
  logic [31:0] matte_frames;

  // COUNTERS AND WRITES
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frames_shown    <= '0;
      frames_repeated <= '0;
      frames_dropped  <= '0;
      underflows      <= '0;
      matte_frames    <= '0;
      cfg_control     <= 1'b0;
      cfg_matte       <= 24'h108080;
      cfg_scratch     <= '0;
    end else begin
      if (ev_frames_shown)    frames_shown    <= frames_shown + 1'b1;
      if (ev_frames_repeated) frames_repeated <= frames_repeated + 1'b1;
      if (ev_frames_dropped)  frames_dropped  <= frames_dropped + 1'b1;
      if (ev_underflows)      underflows      <= underflows + 1'b1;
      if (ev_matte_frames)    matte_frames    <= matte_frames + 1'b1;
      if (reg_wr)
        case (reg_addr)
          12'h000: cfg_control <= reg_wdata[0];
          12'h001: cfg_matte   <= reg_wdata[23:0];
          12'h008: cfg_scratch <= reg_wdata;
          default: ;
        endcase
    end

  // OUTPUT STANDARD
  // Reset by power-on only, so a soft reset of the output keeps the raster.
  // Codes 2 and 3 are not stored.
  always_ff @(posedge clk or negedge por_n)
    if (!por_n)
      cfg_standard <= 1'b0;
    else if (reg_wr && reg_addr == 12'h009 && !reg_wdata[1])
      cfg_standard <= reg_wdata[0];

  // READ
  logic [31:0] read_value;
  logic        read_hit;

  always_comb begin
    read_hit   = 1'b1;
    read_value = '0;
    case (reg_addr)
      12'h000: read_value = {31'b0, cfg_control};
      12'h001: read_value = {8'b0, cfg_matte};
      12'h002: read_value = frames_shown;
      12'h003: read_value = frames_repeated;
      12'h004: read_value = frames_dropped;
      12'h005: read_value = underflows;
      12'h006: read_value = matte_frames;
      12'h007: read_value = {26'b0, status_standard, status_stale, status_input_lost, status_buffer, status_shown};
      12'h008: read_value = cfg_scratch;
      12'h009: read_value = {31'b0, cfg_standard};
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
