// Graphics plane, character window, tally border, keyer and blender of the core.
module compositor #(
  parameter int H_ACTIVE = 1920,
  parameter int V_ACTIVE = 1080
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // JOB
  input  logic        job_start,
  input  logic        job_abort,

  // REGISTERS
  input  logic        reg_wr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        reg_rd,              // no register here has a read side effect
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_read_value,
  output logic        reg_read_hit,
  output logic        layer_written,       // a register taken at job start written on this clock

  // VIDEO IN
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  // VIDEO OUT
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,

  // CHANNEL A PORT 4
  output logic        gfx_cmd_valid,
  input  logic        gfx_cmd_ready,
  output logic [23:0] gfx_cmd_addr,
  output logic [8:0]  gfx_cmd_len,
  input  logic        gfx_rd_valid,
  output logic        gfx_rd_ready,
  input  logic [31:0] gfx_rd_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        gfx_port_open,       // the job sequencer abandons the job when it falls
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        gfx_far_reset,

  // PROBES
  output logic        probe_fifo_write,
  output logic [31:0] probe_fifo_data,
  output logic        probe_admit,
  output logic [7:0]  probe_video_alpha0,
  output logic [10:0] probe_row,
  output logic        probe_gfx_ready,
  output logic        probe_gfx_cmd_taken,
  output logic        probe_in_window
);

  localparam int WORDS      = H_ACTIVE / 2;
  localparam int XW         = $clog2(WORDS);
  localparam int DEPTH      = 28;
  localparam int FIFO_WORDS = 512;

  if (H_ACTIVE % 8 != 0 || H_ACTIVE < 32 || H_ACTIVE > 4096 || V_ACTIVE % 2 != 0 || V_ACTIVE > 2047) begin : size_check
    $error("compositor needs H_ACTIVE a multiple of 8 from 32 to 4096 and an even V_ACTIVE up to 2047");
  end

  // REGISTERS
  typedef struct packed {
    logic [1:0]  key_control;
    logic [7:0]  lkey_gain;
    logic [7:0]  lkey_high;
    logic [7:0]  lkey_low;
    logic [7:0]  ckey_cb;
    logic [7:0]  ckey_cr;
    logic [16:0] ckey_radius;
    logic [11:0] ckey_gain;
    logic [7:0]  video_alpha;
    logic [23:0] blend_matte;
    logic [1:0]  gfx_control;
    logic [7:0]  gfx_alpha;
    logic        char_control;
    logic [11:0] char_x0;
    logic [10:0] char_y0;
    logic [7:0]  char_rows;
    logic [7:0]  char_columns;
    logic [7:0]  char_fg_alpha;
    logic [7:0]  char_bg_alpha;
  } settings_t;

  function automatic settings_t settings_reset();
    settings_t value;
    value               = '0;
    value.lkey_gain     = 8'h10;
    value.ckey_gain     = 12'h100;
    value.video_alpha   = 8'hFF;
    value.blend_matte   = 24'h108080;
    value.gfx_alpha     = 8'hFF;
    value.char_fg_alpha = 8'hFF;
    return value;
  endfunction

  settings_t   settings;                 // as the host wrote them
  logic [7:0]  palette_address;
  logic [11:0] cell_address, font_address;
  logic [15:0][23:0] char_colour;

  logic        palette_write, cell_write, font_write;
  logic [7:0]  palette_write_address;
  logic [11:0] cell_write_address, font_write_address;
  logic [31:0] palette_write_data;
  logic [16:0] cell_write_data;
  logic [7:0]  font_write_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      settings        <= settings_reset();
      palette_address <= '0;
      cell_address    <= '0;
      font_address    <= '0;
      for (int i = 0; i < 16; i++) char_colour[i] <= 24'h108080;
    end else if (reg_wr) begin
      case (reg_addr)
        12'h100: settings.key_control <= reg_wdata[1:0];
        12'h101: {settings.lkey_gain, settings.lkey_high, settings.lkey_low} <= reg_wdata[23:0];
        12'h102: {settings.ckey_cb, settings.ckey_cr} <= reg_wdata[15:0];
        12'h103: settings.ckey_radius <= reg_wdata[16:0];
        12'h104: settings.ckey_gain <= reg_wdata[11:0];
        12'h105: settings.video_alpha <= reg_wdata[7:0];
        12'h200: settings.blend_matte <= reg_wdata[23:0];
        12'h201: settings.gfx_control <= reg_wdata[1:0];
        12'h202: settings.gfx_alpha <= reg_wdata[7:0];
        12'h203: palette_address <= reg_wdata[7:0];
        12'h204: palette_address <= palette_address + 1'b1;
        12'h300: settings.char_control <= reg_wdata[0];
        12'h301: begin
          settings.char_x0 <= {reg_wdata[11:1], 1'b0};
          settings.char_y0 <= reg_wdata[26:16];
        end
        12'h302: {settings.char_rows, settings.char_columns} <= {reg_wdata[23:16], reg_wdata[7:0]};
        12'h303: {settings.char_fg_alpha, settings.char_bg_alpha} <= reg_wdata[15:0];
        12'h304: cell_address <= reg_wdata[11:0];
        12'h305: cell_address <= cell_address + 1'b1;
        12'h306: font_address <= reg_wdata[11:0];
        12'h307: font_address <= font_address + 1'b1;
        default:
          if (reg_addr[11:4] == 8'h31) char_colour[reg_addr[3:0]] <= reg_wdata[23:0];
      endcase
    end

  // JOB-START REGISTER WRITES
  // The tally block is decoded from its address bits, which maps to about 20
  // LUT4 fewer than a list of its five addresses. Icarus takes no inside.
  always_comb
    case (reg_addr)
      12'h100, 12'h101, 12'h102, 12'h103, 12'h104, 12'h105,
      12'h200, 12'h201, 12'h202,
      12'h300, 12'h301, 12'h302, 12'h303: layer_written = reg_wr;
      default: layer_written = reg_wr && reg_addr[11:3] == 9'h0A0 && reg_addr[2:0] != 3'd1 && reg_addr[2:0] != 3'd2
                               && reg_addr[2:0] != 3'd7;
    endcase

  // LAYER RAM WRITES
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      palette_write <= 1'b0;
      cell_write    <= 1'b0;
      font_write    <= 1'b0;
    end else begin
      palette_write <= reg_wr && reg_addr == 12'h204;
      cell_write    <= reg_wr && reg_addr == 12'h305;
      font_write    <= reg_wr && reg_addr == 12'h307;
    end

  always_ff @(posedge clk) begin
    palette_write_address <= palette_address;
    palette_write_data    <= reg_wdata;
    cell_write_address    <= cell_address;
    cell_write_data       <= reg_wdata[16:0];
    font_write_address    <= font_address;
    font_write_data       <= reg_wdata[7:0];
  end

  // REGISTER READ
  logic [1:0]  tally_read_value;
  logic        tally_read_hit;

  always_comb begin
    reg_read_hit   = 1'b1;
    reg_read_value = '0;
    case (reg_addr)
      12'h100: reg_read_value = {30'b0, settings.key_control};
      12'h101: reg_read_value = {8'b0, settings.lkey_gain, settings.lkey_high, settings.lkey_low};
      12'h102: reg_read_value = {16'b0, settings.ckey_cb, settings.ckey_cr};
      12'h103: reg_read_value = {15'b0, settings.ckey_radius};
      12'h104: reg_read_value = {20'b0, settings.ckey_gain};
      12'h105: reg_read_value = {24'b0, settings.video_alpha};
      12'h200: reg_read_value = {8'b0, settings.blend_matte};
      12'h201: reg_read_value = {30'b0, settings.gfx_control};
      12'h202: reg_read_value = {24'b0, settings.gfx_alpha};
      12'h203: reg_read_value = {24'b0, palette_address};
      12'h204: ;
      12'h300: reg_read_value = {31'b0, settings.char_control};
      12'h301: reg_read_value = {5'b0, settings.char_y0, 4'b0, settings.char_x0};
      12'h302: reg_read_value = {8'b0, settings.char_rows, 8'b0, settings.char_columns};
      12'h303: reg_read_value = {16'b0, settings.char_fg_alpha, settings.char_bg_alpha};
      12'h304: reg_read_value = {20'b0, cell_address};
      12'h305: ;
      12'h306: reg_read_value = {20'b0, font_address};
      12'h307: ;
      default:
        if (reg_addr[11:4] == 8'h31) reg_read_value = {8'b0, char_colour[reg_addr[3:0]]};
        else begin
          reg_read_value = {30'b0, tally_read_value};
          reg_read_hit   = tally_read_hit;
        end
    endcase
  end

  // JOB START
  // The settings are taken on the job_start clock and applied once the
  // previous job has left the pipeline, so a job that starts right behind the
  // last input pair of the one before cannot change that job's last pairs.
  settings_t next_settings, job;
  logic      pending, apply, begin_job, running, pipe_empty;
  logic      admit, last_pair;

  always_ff @(posedge clk)
    if (job_start) next_settings <= settings;

  assign apply = pending && !running && pipe_empty && !job_abort;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending   <= 1'b0;
      begin_job <= 1'b0;
      job       <= settings_reset();
    end else begin
      if (job_abort) pending <= 1'b0;
      else if (job_start) pending <= 1'b1;
      else if (apply) pending <= 1'b0;
      begin_job <= apply;
      if (apply) job <= next_settings;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else if (job_abort) running <= 1'b0;
    else if (begin_job) running <= 1'b1;
    else if (admit && last_pair) running <= 1'b0;

  // CLOCK GATES
  (* keep *) logic gfx_gate_en;
  (* keep *) logic char_gate_en;
  (* keep *) logic key_gate_en;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gfx_gate_en  <= 1'b0;
      char_gate_en <= 1'b0;
      key_gate_en  <= 1'b0;
    end else if (apply) begin
      gfx_gate_en  <= next_settings.gfx_control[0];
      char_gate_en <= next_settings.char_control;
      key_gate_en  <= |next_settings.key_control;
    end

  logic gfx_clk, gfx_enable, char_clk, char_enable, key_clk, key_enable;

  vpu_clk_gate gfx_gate (
    .clk, .en(gfx_gate_en), .test_en, .gclk(gfx_clk), .gen(gfx_enable));

  vpu_clk_gate char_gate (
    .clk, .en(char_gate_en), .test_en, .gclk(char_clk), .gen(char_enable));

  vpu_clk_gate key_gate (
    .clk, .en(key_gate_en), .test_en, .gclk(key_clk), .gen(key_enable));

  // POSITION
  logic [XW-1:0] x;
  logic [10:0]   row;

  assign last_pair = (x == XW'(WORDS - 1)) && (row == 11'(V_ACTIVE - 1));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      x   <= '0;
      row <= '0;
    end else if (apply) begin
      x   <= '0;
      row <= '0;
    end else if (admit) begin
      if (x == XW'(WORDS - 1)) begin
        x   <= '0;
        row <= row + 1'b1;
      end else begin
        x <= x + 1'b1;
      end
    end

  // Both pixels of a pair fall in one cell because CHAR_X0 is even.
  logic signed [12:0] window_u;
  logic signed [11:0] window_v;
  logic               in_window;

  assign window_u = $signed({1'b0, x, 1'b0}) - $signed({1'b0, job.char_x0});
  assign window_v = $signed({1'b0, row}) - $signed({1'b0, job.char_y0});
  assign in_window = job.char_control &&
                     !window_u[12] && (window_u[11:0] < {1'b0, job.char_columns, 3'b0}) &&
                     !window_v[11] && ({1'b0, window_v[10:0]} < {job.char_rows, 4'b0});

  // ADMISSION
  // A pair enters only when the output FIFO has room for it behind every
  // pair in flight, so the pipeline never stalls.
  logic [9:0] credit_used;
  logic       gfx_word_ready, out_pop;

  assign in_ready = running && !credit_used[9] && (!job.gfx_control[0] || gfx_word_ready);
  assign admit    = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) credit_used <= '0;
    else if (job_abort) credit_used <= '0;
    else credit_used <= credit_used + 10'(admit) - 10'(out_pop);

  // STAGE 1
  logic [DEPTH-1:1]   valid;
  logic [31:0]        video1;
  logic [XW-1:0]      x1;
  logic [10:0]        row1;
  logic [10:0]        pair_u1;             // u >> 1
  logic signed [11:0] window_v1;
  logic               in_window1, row_first1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid <= '0;
    else if (job_abort) valid <= '0;
    else valid <= {valid[DEPTH-2:1], admit};

  assign pipe_empty = ~|valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row1       <= '0;
      in_window1 <= 1'b0;
    end else if (admit) begin
      row1       <= row;
      in_window1 <= in_window;
    end

  always_ff @(posedge clk) begin
    video1     <= in_data;
    x1         <= x;
    pair_u1    <= window_u[11:1];
    window_v1  <= window_v;
    row_first1 <= (x == '0);
  end

  // GRAPHICS PLANE
  logic [31:0] gfx_colour18;
  logic [26:0] gfx_alpha19;

  gfx_layer #(.H_ACTIVE(H_ACTIVE), .V_ACTIVE(V_ACTIVE)) graphics (
    .clk, .rst_n,
    .gfx_clk, .gfx_enable,
    .job_begin(begin_job), .job_abort,
    .job_on(job.gfx_control[0]), .job_plane(job.gfx_control[1]), .job_alpha(job.gfx_alpha),
    .cmd_valid(gfx_cmd_valid), .cmd_ready(gfx_cmd_ready),
    .cmd_addr(gfx_cmd_addr), .cmd_len(gfx_cmd_len),
    .rd_valid(gfx_rd_valid), .rd_ready(gfx_rd_ready), .rd_data(gfx_rd_data),
    .far_reset(gfx_far_reset),
    .palette_write, .palette_write_address, .palette_write_data,
    .take(admit), .take_odd(x[0]), .word_ready(gfx_word_ready),
    .colour18(gfx_colour18), .alpha19(gfx_alpha19));

  // CHARACTER WINDOW
  logic [31:0] char_colour22;
  logic [26:0] char_alpha23;

  char_layer characters (
    .clk,
    .char_clk, .char_enable,
    .job_begin(begin_job),
    .columns(job.char_columns), .fg_alpha(job.char_fg_alpha), .bg_alpha(job.char_bg_alpha),
    .colours(char_colour),
    .cell_write, .cell_write_address, .cell_write_data,
    .font_write, .font_write_address, .font_write_data,
    .valid1(valid[1]), .row_first1, .pair_u1, .window_v1, .in_window1,
    .colour22(char_colour22), .alpha23(char_alpha23));

  // TALLY BORDER
  logic        tally_gate_en, tally_lit;
  logic [23:0] tally_colour;
  logic [10:0] tally_side, tally_right_edge, tally_rows, tally_bottom_edge;
  logic        tally_clk, tally_enable, tally_border26;

  tally_regs #(.H_ACTIVE(H_ACTIVE), .V_ACTIVE(V_ACTIVE)) tally_registers (
    .clk, .rst_n,
    .reg_wr, .reg_addr, .reg_wdata,
    .reg_read_value(tally_read_value), .reg_read_hit(tally_read_hit),
    .job_start, .apply,
    .gate_en(tally_gate_en), .lit(tally_lit), .colour(tally_colour),
    .side(tally_side), .right_edge(tally_right_edge), .rows(tally_rows), .bottom_edge(tally_bottom_edge));

  vpu_clk_gate tally_gate (
    .clk, .en(tally_gate_en), .test_en, .gclk(tally_clk), .gen(tally_enable));

  tally_border #(.H_ACTIVE(H_ACTIVE)) tally_generator (
    .tally_clk, .tally_enable,
    .job_begin(begin_job),
    .side(tally_side), .right_edge(tally_right_edge), .rows(tally_rows), .bottom_edge(tally_bottom_edge),
    .valid1(valid[1]), .row_first1, .x1, .row1,
    .border26(tally_border26));

  // KEYER AND BLENDER
  logic [31:0] blended;
  logic [7:0]  video_alpha15;

  keyer_blender mixer (
    .clk,
    .key_clk, .key_enable,
    .luma_key_on(job.key_control[0]), .chroma_key_on(job.key_control[1]),
    .lkey_low(job.lkey_low), .lkey_high(job.lkey_high), .lkey_gain(job.lkey_gain),
    .ckey_cb(job.ckey_cb), .ckey_cr(job.ckey_cr),
    .ckey_radius(job.ckey_radius), .ckey_gain(job.ckey_gain),
    .video_alpha(job.video_alpha), .matte(job.blend_matte),
    .gfx_on(job.gfx_control[0]), .char_on(job.char_control),
    .tally_lit, .tally_colour,
    .video1,
    .gfx_colour18, .gfx_alpha19,
    .char_colour22, .char_alpha23,
    .tally_border26,
    .video_alpha15, .blended);

  // OUTPUT FIFO
  logic [8:0] write_pointer, read_pointer;
  logic [9:0] ram_count;
  logic       fifo_write, read_issue, head_valid;

  assign fifo_write = valid[DEPTH-1];
  assign out_valid  = head_valid;
  assign out_pop    = head_valid && out_ready;
  assign read_issue = (ram_count != '0) && (!head_valid || out_ready);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      ram_count     <= '0;
      head_valid    <= 1'b0;
    end else if (job_abort) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      ram_count     <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (fifo_write) write_pointer <= write_pointer + 1'b1;
      if (read_issue) read_pointer <= read_pointer + 1'b1;
      ram_count  <= ram_count + 10'(fifo_write) - 10'(read_issue);
      head_valid <= read_issue || (head_valid && !out_ready);
    end

  vpu_ram_dp #(.WIDTH(32), .DEPTH(FIFO_WORDS)) out_fifo (
    .wclk (clk),
    .we   (fifo_write),
    .waddr(write_pointer),
    .wdata(blended),
    .rclk (clk),
    .re   (read_issue),
    .raddr(read_pointer),
    .rdata(out_data));

  // PROBES
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      probe_fifo_write    <= 1'b0;
      probe_fifo_data     <= '0;
      probe_gfx_ready     <= 1'b0;
      probe_gfx_cmd_taken <= 1'b0;
    end else begin
      probe_fifo_write    <= fifo_write;
      probe_gfx_ready     <= gfx_word_ready;
      probe_gfx_cmd_taken <= gfx_cmd_valid && gfx_cmd_ready;
      if (fifo_write) probe_fifo_data <= blended;
    end

  assign probe_admit        = valid[1];
  assign probe_video_alpha0 = video_alpha15;
  assign probe_row       = row1;
  assign probe_in_window = in_window1;

endmodule
