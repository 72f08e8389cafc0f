// SDR SDRAM model, 4 banks of 8192 rows of 512 words, with timing checks.
`timescale 1ns/1ps

module sdram_model #(
  parameter int INIT_CYCLES   = 200,
  parameter int REFRESH_LIMIT = 1300,   // longest allowed gap between refreshes
  parameter int READ_DELAY    = 4       // READ at the pins to the controller's capture edge
) (
  input  logic        clk,
  input  logic        rst_n,           // controller reset, restarts the init check
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic        cke,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  output int          errors,
  output int          refreshes,       // since the last init
  output int          max_refresh_gap,
  output longint      ready_cycles,    // clocks since the last init
  output int          inits,

  // one record per burst, at its PRECHARGE
  output logic        burst_done,
  output logic [23:0] burst_addr,
  output logic        burst_write,
  output int          burst_len,
  output int          burst_masked
);

  // Timing in clocks, as the specification's SDRAM table
  localparam int CL    = 3;
  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
  localparam int T_RAS = 6;
  localparam int T_RC  = 9;
  localparam int T_WR  = 2;
  localparam int T_RFC = 9;
  localparam int T_MRD = 2;

  logic [31:0] mem [int];

  function automatic logic [31:0] peek(input int word);
    if (mem.exists(word)) return mem[word];
    return mem_tb_pkg::initial_word(word);
  endfunction

  task automatic fail(input string msg);
    errors++;
    if (errors <= 20) $display("%t ERROR sdram: %s", $realtime, msg);
  endtask

  // STATE
  longint cycle = 0;
  longint since_reset = 0;
  int     init_phase = 0;        // 0 wait, 1 refreshing, 2 ready
  int     init_refreshes = 0;
  longint last_refresh = 0;
  longint busy_until = 0;        // no command before this cycle (tRFC, tMRD)

  bit          open_bank  [4];
  logic [12:0] open_row   [4];
  longint      t_active   [4];
  longint      t_precharge[4];
  longint      t_write    [4];
  int          b_len      [4];
  int          b_masked   [4];
  logic [8:0]  b_col      [4];
  bit          b_write    [4];

  logic [31:0] pipe_data [CL];
  bit          pipe_live [CL];

  // A read delay beyond CL + 1 holds read data back by whole clocks on its
  // way to the controller, as the FPGA DQ input delay does
  localparam int HELD = READ_DELAY - CL;
  logic [31:0] dq_held [HELD];

  initial begin
    errors = 0;
    refreshes = 0;
    max_refresh_gap = 0;
    ready_cycles = 0;
    inits = 0;
    burst_done = 1'b0;
    burst_addr = '0;
    burst_write = 1'b0;
    burst_len = 0;
    burst_masked = 0;
    dq_in = 32'hDEAD_0000;
    for (int b = 0; b < 4; b++) begin
      open_bank[b] = 1'b0;
      t_active[b] = -100;
      t_precharge[b] = -100;
      t_write[b] = -100;
    end
    for (int i = 0; i < CL; i++) pipe_live[i] = 1'b0;
  end

  function automatic string name(input logic [3:0] command);
    case (command)
      4'b0011: return "ACTIVE";
      4'b0101: return "READ";
      4'b0100: return "WRITE";
      4'b0010: return "PRECHARGE";
      4'b0001: return "REFRESH";
      4'b0000: return "LOAD MODE";
      default: return "?";
    endcase
  endfunction

  task automatic close_bank(input int b);
    if (!open_bank[b]) return;
    if (cycle - t_active[b] < T_RAS) fail($sformatf("tRAS bank %0d: %0d", b, cycle - t_active[b]));
    if (cycle - t_write[b] < T_WR)   fail($sformatf("tWR bank %0d: %0d", b, cycle - t_write[b]));
    if (b_len[b] > 0) begin
      burst_done   <= 1'b1;
      burst_addr   <= {open_row[b], 2'(b), b_col[b]};
      burst_write  <= b_write[b];
      burst_len    <= b_len[b];
      burst_masked <= b_masked[b];
    end
    open_bank[b]   = 1'b0;
    t_precharge[b] = cycle;
  endtask

  always @(posedge clk) begin
    logic [3:0]  command;
    logic [31:0] word;
    int          b;
    int          a;

    cycle++;
    burst_done <= 1'b0;
    command = {cs_n, ras_n, cas_n, we_n};
    b = int'(ba);

    if (!rst_n) begin
      since_reset = 0;
      init_phase = 0;
      init_refreshes = 0;
    end else begin
      since_reset++;
    end
    if (init_phase == 2) ready_cycles++;

    // bus contention: controller drives while read data is on the bus
    if (dq_oe && pipe_live[0]) fail("DQ driven by both sides");

    if (rst_n && !cs_n && command != 4'b0111) begin
      if (!cke) fail($sformatf("%s with CKE low", name(command)));
      if (cycle < busy_until) fail($sformatf("%s inside tRFC or tMRD", name(command)));
      if (init_phase == 0 && command != 4'b0010)
        fail($sformatf("%s before the init PRECHARGE ALL", name(command)));
      if (init_phase == 0 && since_reset < INIT_CYCLES)
        fail($sformatf("%s after %0d clocks of init wait", name(command), since_reset));

      case (command)
        4'b0011: begin
          if (init_phase != 2) fail("ACTIVE before LOAD MODE");
          if (open_bank[b]) fail($sformatf("ACTIVE to open bank %0d", b));
          if (cycle - t_precharge[b] < T_RP) fail($sformatf("tRP bank %0d: %0d", b, cycle - t_precharge[b]));
          if (cycle - t_active[b] < T_RC) fail($sformatf("tRC bank %0d: %0d", b, cycle - t_active[b]));
          open_bank[b] = 1'b1;
          open_row[b]  = addr;
          t_active[b]  = cycle;
          b_len[b]     = 0;
          b_masked[b]  = 0;
        end

        4'b0101, 4'b0100: begin
          if (!open_bank[b]) fail($sformatf("%s to closed bank %0d", name(command), b));
          if (cycle - t_active[b] < T_RCD) fail($sformatf("tRCD bank %0d: %0d", b, cycle - t_active[b]));
          if (addr[10]) fail("column command with auto precharge");
          if (addr[12:9] != '0) fail("column address above 511");
          a = int'({open_row[b], ba, addr[8:0]});
          if (b_len[b] == 0) begin
            b_col[b]   = addr[8:0];
            b_write[b] = command == 4'b0100;
          end else if (b_write[b] != (command == 4'b0100)) begin
            fail("reads and writes mixed in one burst");
          end
          b_len[b]++;
          if (command == 4'b0100) begin
            if (!dq_oe) fail("WRITE without DQ drive");
            word = peek(a);
            for (int i = 0; i < 4; i++)
              if (!dqm[i]) word[8*i +: 8] = dq_out[8*i +: 8];
            mem[a] = word;
            t_write[b] = cycle;
            if (dqm == 4'hF) b_masked[b]++;
            else if (dqm != 4'h0) fail("partial DQM on a write");
          end
        end

        4'b0010: begin
          if (addr[10]) begin
            for (int i = 0; i < 4; i++) close_bank(i);
            if (init_phase == 0) begin
              init_phase = 1;
              init_refreshes = 0;
            end
          end else begin
            close_bank(b);
          end
        end

        4'b0001: begin
          for (int i = 0; i < 4; i++) begin
            if (open_bank[i]) fail($sformatf("REFRESH with bank %0d open", i));
            if (cycle - t_precharge[i] < T_RP) fail($sformatf("tRP before REFRESH bank %0d", i));
            if (cycle - t_active[i] < T_RC) fail($sformatf("tRC before REFRESH bank %0d", i));
          end
          busy_until = cycle + T_RFC;
          if (init_phase == 1) begin
            init_refreshes++;
          end else if (init_phase == 2) begin
            refreshes++;
            if (cycle - last_refresh > max_refresh_gap) max_refresh_gap = int'(cycle - last_refresh);
            if (cycle - last_refresh > REFRESH_LIMIT)
              fail($sformatf("refresh gap %0d clocks", cycle - last_refresh));
          end
          last_refresh = cycle;
        end

        4'b0000: begin
          for (int i = 0; i < 4; i++)
            if (open_bank[i]) fail("LOAD MODE with a bank open");
          if (ba != 2'b00 || addr != 13'h030) fail($sformatf("mode register %h", addr));
          if (init_phase != 1 || init_refreshes < 8)
            fail($sformatf("LOAD MODE after %0d init refreshes", init_refreshes));
          busy_until = cycle + T_MRD;
          init_phase = 2;
          inits++;
          refreshes = 0;
          max_refresh_gap = 0;
          ready_cycles = 0;
          last_refresh = cycle;
        end

        default: fail($sformatf("command %b", command));
      endcase
    end

    // READ DATA
    // Data of a READ sampled at edge T is on the bus between edges T+CL-1
    // and T+CL. DQM masks read data two clocks on.
    for (int i = 0; i < CL - 1; i++) begin
      pipe_data[i] = pipe_data[i+1];
      pipe_live[i] = pipe_live[i+1];
    end
    for (int i = 0; i < 4; i++)
      if (dqm[i] && pipe_live[1]) pipe_data[1][8*i +: 8] = 8'h5A;
    pipe_live[CL-1] = !cs_n && command == 4'b0101;
    pipe_data[CL-1] = pipe_live[CL-1] ? peek(int'({open_row[b], ba, addr[8:0]})) : 32'hDEAD_0000 ^ 32'(cycle);
    for (int i = HELD - 1; i > 0; i--)
      dq_held[i] = dq_held[i-1];
    dq_held[0] = pipe_live[0] ? pipe_data[0] : 32'hBAD0_0000 ^ 32'(cycle);
    dq_in <= dq_held[HELD-1];
  end

endmodule
