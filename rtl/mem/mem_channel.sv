// Arbiter and SDR SDRAM controller of one memory channel.
module mem_channel #(
  parameter int NPORTS         = 6,
  parameter int INIT_CYCLES    = 13500,
  parameter int REFRESH_CYCLES = 1000,
  parameter int READ_DELAY     = 4       // READ leaving the pins to its data in dq_in_q
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pins_rst_n,   // SDRAM pin registers, released with rst_n

  // ports, index = port number
  input  logic [NPORTS-1:0]    p_cmd_valid,
  input  logic [NPORTS-1:0]    p_cmd_write,
  input  logic [NPORTS*24-1:0] p_cmd_addr,
  input  logic [NPORTS*9-1:0]  p_cmd_len,
  output logic [NPORTS-1:0]    p_cmd_pop,
  input  logic [NPORTS*11-1:0] p_wr_count,
  output logic [NPORTS-1:0]    p_wr_pop,
  input  logic [NPORTS*32-1:0] p_wr_data,
  input  logic [NPORTS*11-1:0] p_rd_space,
  output logic [NPORTS-1:0]    p_rd_push,
  output logic [31:0]          p_rd_data,
  input  logic [NPORTS-1:0]    p_port_open,
  output logic [NPORTS-1:0]    p_burst_busy,
  output logic [NPORTS-1:0]    p_wr_done,

  // SDRAM
  output logic                 cs_n,
  output logic                 ras_n,
  output logic                 cas_n,
  output logic                 we_n,
  output logic                 cke,
  output logic [1:0]           ba,
  output logic [12:0]          addr,
  output logic [3:0]           dqm,
  output logic [31:0]          dq_out,
  output logic                 dq_oe,
  input  logic [31:0]          dq_in,

  // status
  output logic                 init_done,
  output logic                 ev_refresh
);

  localparam int PW = NPORTS > 1 ? $clog2(NPORTS) : 1;

  // SDRAM timing in clocks at 135 MHz
  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
  localparam int T_RAS = 6;
  localparam int T_WR  = 2;
  localparam int T_RFC = 9;
  localparam int T_MRD = 2;
  localparam int INIT_REFRESHES = 8;
  localparam logic [12:0] MODE_WORD = 13'h030;   // burst length 1, sequential, CL 3

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // PORT HEADS
  // Every arbiter input is registered once. The copies may lag only in the
  // safe direction, because a head changes and a count falls only through
  // this arbiter's own pops and grants, and a port is kept out of arbitration
  // until those have reached the copies.
  logic [NPORTS-1:0] head_valid, head_write, head_open;
  logic [23:0]       head_addr     [NPORTS];
  logic [8:0]        head_len      [NPORTS];
  logic [10:0]       head_wr_count [NPORTS];
  logic [10:0]       head_rd_space [NPORTS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_valid <= '0;
      head_open  <= '0;
    end else begin
      head_valid <= p_cmd_valid;
      head_open  <= p_port_open;
    end

  always_ff @(posedge clk)
    for (int port = 0; port < NPORTS; port++) begin
      head_write[port]    <= p_cmd_write[port];
      head_addr[port]     <= p_cmd_addr[port*24 +: 24];
      head_len[port]      <= p_cmd_len[port*9 +: 9];
      head_wr_count[port] <= p_wr_count[port*11 +: 11];
      head_rd_space[port] <= p_rd_space[port*11 +: 11];
    end

  // ELIGIBILITY
  logic [NPORTS-1:0] claim;      // port whose pops may not have reached the heads
  logic [NPORTS-1:0] eligible;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      eligible <= '0;
    else
      for (int port = 0; port < NPORTS; port++)
        eligible[port] <= head_valid[port] && head_open[port] && !claim[port] &&
                          (head_write[port] ? head_wr_count[port] >= 11'(head_len[port])
                                            : head_rd_space[port] >= 11'(head_len[port]));

  // WINNER
  // Port 0 first, then round robin over ports 1 and up. The lowest eligible
  // port above the last one granted wins, else the lowest eligible port.
  logic [NPORTS-1:0] above_last;   // ports after the last round-robin grant
  logic [PW-1:0]     pick;
  logic              pick_valid;
  logic [PW-1:0]     winner;
  logic [NPORTS-1:0] winner_onehot;
  logic              winner_valid;

  always_comb begin
    pick       = '0;
    pick_valid = 1'b0;
    for (int port = NPORTS - 1; port >= 1; port--)
      if (eligible[port]) begin
        pick       = PW'(port);
        pick_valid = 1'b1;
      end
    for (int port = NPORTS - 1; port >= 1; port--)
      if (eligible[port] && above_last[port])
        pick = PW'(port);
    if (eligible[0]) begin
      pick       = '0;
      pick_valid = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      winner        <= '0;
      winner_onehot <= NPORTS'(1);
      winner_valid  <= 1'b0;
    end else begin
      winner        <= pick;
      for (int port = 0; port < NPORTS; port++)
        winner_onehot[port] <= pick == PW'(port);
      winner_valid  <= pick_valid;
    end

  // SEQUENCER
  typedef enum logic [2:0] {
    ST_INIT_WAIT,
    ST_INIT_REFRESH,
    ST_INIT_MODE,
    ST_IDLE,
    ST_OPEN,
    ST_COLUMN,
    ST_CLOSE
  } state_t;

  localparam int INIT_BITS    = $clog2(INIT_CYCLES + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_CYCLES + 1);

  state_t                 state;
  logic [INIT_BITS:0]      init_count;   // init wait ends when the top bit sets
  logic [3:0]              refresh_left;
  logic [REFRESH_BITS-1:0] refresh_count;
  logic                    refresh_due;
  logic [3:0]              gap;          // clocks until the next command may issue
  logic [2:0]              ras_count;    // clocks until PRECHARGE meets tRAS
  logic [1:0]              cool;         // claim kept after the last column
  logic [3:0]              tail;         // burst_busy kept after the last column
  logic [PW-1:0]           tail_port;

  // Burst being served
  logic          active;
  logic [PW-1:0] burst_port;
  logic          burst_write;
  logic [1:0]    burst_bank;
  logic [12:0]   burst_row;
  logic [8:0]    column;
  logic [8:0]    left;
  logic          mask;           // port closed at some point of this burst
  logic          open_now;
  logic [NPORTS-1:0] burst_onehot;

  // Decision of this clock, registered into stage 0
  logic [3:0]  next_cmd;
  logic [1:0]  next_ba;
  logic [12:0] next_addr;
  logic        next_read, next_write;
  logic        grant;

  // The port opens arrive late from the bridges, so they are selected by
  // one-hot copies of burst_port and winner rather than by multiplexers.
  assign open_now = |(p_port_open & burst_onehot);

  always_comb begin
    next_cmd   = CMD_NOP;
    next_ba    = burst_bank;
    next_addr  = {4'b0, column};
    next_read  = 1'b0;
    next_write = 1'b0;
    grant      = 1'b0;
    case (state)
      ST_INIT_WAIT:
        if (init_count[INIT_BITS]) begin
          next_cmd  = CMD_PRECHARGE;
          next_addr = 13'h0400;
        end
      ST_INIT_REFRESH:
        if (gap == '0)
          next_cmd = CMD_REFRESH;
      ST_INIT_MODE:
        if (gap == '0) begin
          next_cmd  = CMD_MODE;
          next_ba   = 2'b00;
          next_addr = MODE_WORD;
        end
      ST_IDLE:
        if (refresh_due) begin
          if (gap == '0)
            next_cmd = CMD_REFRESH;
        end else if (winner_valid && gap <= 4'd1) begin
          grant = 1'b1;
        end
      ST_OPEN:
        if (gap == '0) begin
          next_cmd  = CMD_ACTIVE;
          next_addr = burst_row;
        end
      ST_COLUMN:
        if (gap == '0) begin
          next_cmd   = burst_write ? CMD_WRITE : CMD_READ;
          next_read  = !burst_write;
          next_write = burst_write;
        end
      ST_CLOSE:
        if (gap == '0 && ras_count == '0) begin
          next_cmd  = CMD_PRECHARGE;
          next_addr = 13'h0000;
        end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= ST_INIT_WAIT;
      init_count    <= (INIT_BITS + 1)'(INIT_CYCLES - 1);
      refresh_left  <= '0;
      refresh_count <= REFRESH_BITS'(REFRESH_CYCLES - 1);
      refresh_due   <= 1'b0;
      gap           <= '0;
      ras_count     <= '0;
      cool          <= '0;
      tail          <= '0;
      tail_port     <= '0;
      active        <= 1'b0;
      burst_port    <= '0;
      burst_onehot  <= NPORTS'(1);
      burst_write   <= 1'b0;
      burst_bank    <= '0;
      burst_row     <= '0;
      column        <= '0;
      left          <= '0;
      mask          <= 1'b0;
      above_last    <= '0;
      init_done     <= 1'b0;
    end else begin
      if (gap != '0)
        gap <= gap - 1'b1;
      if (ras_count != '0)
        ras_count <= ras_count - 1'b1;
      if (cool != '0)
        cool <= cool - 1'b1;
      if (tail != '0)
        tail <= tail - 1'b1;

      // Refresh interval, counted from the end of initialisation
      if (init_done) begin
        if (refresh_count == '0) begin
          refresh_count <= REFRESH_BITS'(REFRESH_CYCLES - 1);
          refresh_due   <= 1'b1;
        end else begin
          refresh_count <= refresh_count - 1'b1;
        end
      end

      // mask follows the registered opens, a clock behind p_port_open, to keep
      // the late opens off the grant logic. Every pop, push, acknowledge and
      // s0_keep still takes p_port_open itself, and a port that closes stays
      // closed for longer than that clock, so the lag lets no word through.
      if (active && !(|(head_open & burst_onehot)))
        mask <= 1'b1;

      case (state)
        ST_INIT_WAIT:
          if (init_count[INIT_BITS]) begin
            gap          <= 4'(T_RP - 1);
            refresh_left <= 4'(INIT_REFRESHES);
            state        <= ST_INIT_REFRESH;
          end else begin
            init_count <= init_count - 1'b1;
          end

        ST_INIT_REFRESH:
          if (gap == '0) begin
            gap          <= 4'(T_RFC - 1);
            refresh_left <= refresh_left - 1'b1;
            if (refresh_left == 4'd1)
              state <= ST_INIT_MODE;
          end

        ST_INIT_MODE:
          if (gap == '0) begin
            gap       <= 4'(T_MRD - 1);
            init_done <= 1'b1;
            state     <= ST_IDLE;
          end

        ST_IDLE:
          if (refresh_due) begin
            if (gap == '0) begin
              gap         <= 4'(T_RFC - 1);
              refresh_due <= refresh_count == '0;
            end
          end else if (grant) begin
            active      <= 1'b1;
            burst_port  <= winner;
            burst_onehot <= winner_onehot;
            burst_write <= head_write[winner];
            burst_row   <= head_addr[winner][23:11];
            burst_bank  <= head_addr[winner][10:9];
            column      <= head_addr[winner][8:0];
            left        <= head_len[winner];
            mask        <= !(|(head_open & winner_onehot));
            if (winner != '0)
              for (int port = 0; port < NPORTS; port++)
                above_last[port] <= PW'(port) > winner;
            state       <= ST_OPEN;
          end

        ST_OPEN:
          if (gap == '0) begin
            gap       <= 4'(T_RCD - 1);
            ras_count <= 3'(T_RAS - 1);
            state     <= ST_COLUMN;
          end

        ST_COLUMN:
          if (gap == '0) begin
            column <= column + 1'b1;
            left   <= left - 1'b1;
            // The last read word is pushed READ_DELAY + 4 clocks after its
            // READ is decided, and wr_done follows the last WRITE by three.
            if (left <= 9'd1) begin
              active    <= 1'b0;
              cool      <= 2'd2;
              tail      <= burst_write ? 4'd5 : 4'(READ_DELAY + 4);
              tail_port <= burst_port;
              gap       <= burst_write ? 4'(T_WR - 1) : 4'd0;
              state     <= ST_CLOSE;
            end
          end

        ST_CLOSE:
          if (gap == '0 && ras_count == '0) begin
            gap   <= 4'(T_RP - 1);
            state <= ST_IDLE;
          end

        default:
          state <= ST_IDLE;
      endcase
    end

  // PORT OUTPUTS
  // With a read delay beyond CL + 1 the next burst can take tail_port before
  // the last word of a read burst is pushed, so words still in the return
  // pipeline keep their port busy as well.
  logic [NPORTS-1:0] reads_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      claim        <= '0;
      p_cmd_pop    <= '0;
      p_wr_pop     <= '0;
      p_burst_busy <= '0;
      p_wr_done    <= '0;
      ev_refresh   <= 1'b0;
    end else begin
      for (int port = 0; port < NPORTS; port++) begin
        claim[port]        <= PW'(port) == burst_port && (active || cool != '0);
        p_cmd_pop[port]    <= grant && PW'(port) == winner;
        p_wr_pop[port]     <= next_write && burst_onehot[port] && !mask && p_port_open[port];
        p_burst_busy[port] <= (active && PW'(port) == burst_port) ||
                              (tail != '0 && PW'(port) == tail_port) || reads_pending[port];
        p_wr_done[port]    <= state == ST_CLOSE && gap == '0 && ras_count == '0 && burst_write &&
                              !mask && p_port_open[port] && burst_onehot[port];
      end
      ev_refresh <= next_cmd == CMD_REFRESH;
    end

  // COMMAND PIPELINE
  // Commands pass two stages before the pins. Stage 0 pops the write word,
  // stage 1 holds it, and the pins register carries it with its WRITE.
  logic [3:0]    s0_cmd,   s1_cmd;
  logic [1:0]    s0_ba,    s1_ba;
  logic [12:0]   s0_addr,  s1_addr;
  logic          s0_read,  s1_read;
  logic          s0_write, s1_write;
  logic          s0_keep,  s1_keep;     // word belongs to an open port
  logic [PW-1:0] s0_port,  s1_port;
  logic [31:0]   s1_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s0_cmd   <= CMD_NOP;
      s0_ba    <= '0;
      s0_addr  <= '0;
      s0_read  <= 1'b0;
      s0_write <= 1'b0;
      s0_keep  <= 1'b0;
      s0_port  <= '0;
      s1_cmd   <= CMD_NOP;
      s1_ba    <= '0;
      s1_addr  <= '0;
      s1_read  <= 1'b0;
      s1_write <= 1'b0;
      s1_keep  <= 1'b0;
      s1_port  <= '0;
    end else begin
      s0_cmd   <= next_cmd;
      s0_ba    <= next_ba;
      s0_addr  <= next_addr;
      s0_read  <= next_read;
      s0_write <= next_write;
      s0_keep  <= !mask && open_now;
      s0_port  <= burst_port;
      s1_cmd   <= s0_cmd;
      s1_ba    <= s0_ba;
      s1_addr  <= s0_addr;
      s1_read  <= s0_read;
      s1_write <= s0_write;
      s1_keep  <= s0_keep && p_port_open[s0_port];
      s1_port  <= s0_port;
    end

  always_ff @(posedge clk)
    s1_data <= p_wr_data[s0_port*32 +: 32];

  // SDRAM PINS
  always_ff @(posedge clk or negedge pins_rst_n)
    if (!pins_rst_n) begin
      {cs_n, ras_n, cas_n, we_n} <= CMD_NOP;
      cke    <= 1'b0;
      ba     <= '0;
      addr   <= '0;
      dqm    <= 4'hF;
      dq_out <= '0;
      dq_oe  <= 1'b0;
    end else begin
      {cs_n, ras_n, cas_n, we_n} <= s1_cmd;
      cke    <= 1'b1;
      ba     <= s1_ba;
      addr   <= s1_addr;
      dq_out <= s1_data;
      dq_oe  <= s1_write;
      // DQM stays low outside writes, because it masks read data two clocks on
      dqm    <= (s1_write && !s1_keep) || !init_done ? 4'hF : 4'h0;
    end

  // READ RETURN
  logic [READ_DELAY:0] rd_live;
  logic [PW-1:0]       rd_port [READ_DELAY+1];
  logic [31:0]         dq_in_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rd_live <= '0;
    else
      rd_live <= {rd_live[READ_DELAY-1:0], s1_read && s1_keep};

  always_comb begin
    reads_pending = '0;
    for (int stage = 0; stage <= READ_DELAY; stage++)
      for (int port = 0; port < NPORTS; port++)
        if (rd_live[stage] && rd_port[stage] == PW'(port))
          reads_pending[port] = 1'b1;
  end

  always_ff @(posedge clk) begin
    rd_port[0] <= s1_port;
    for (int stage = 1; stage <= READ_DELAY; stage++)
      rd_port[stage] <= rd_port[stage-1];
    dq_in_q   <= dq_in;
    p_rd_data <= dq_in_q;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      p_rd_push <= '0;
    else
      for (int port = 0; port < NPORTS; port++)
        p_rd_push[port] <= rd_live[READ_DELAY] && PW'(port) == rd_port[READ_DELAY] &&
                           p_port_open[port];

  // CHECKS
`ifdef VPU_SIM
  logic [NPORTS-1:0] open_before;

  always @(posedge clk) begin
    open_before <= head_open;
    if (rst_n)
      for (int port = 0; port < NPORTS; port++)
        assert (!(open_before[port] && !head_open[port] && p_port_open[port]))
          else $error("mem_channel: port %0d closed for a single clock", port);
  end

  always @(posedge clk)
    if (grant && p_port_open[winner]) begin
      assert (head_len[winner] >= 9'd1 && head_len[winner] <= 9'd256)
        else $error("mem_channel: port %0d granted a burst of %0d words", winner, head_len[winner]);
      if (head_write[winner])
        assert (p_wr_count[winner*11 +: 11] >= 11'(head_len[winner]))
          else $error("mem_channel: write grant to port %0d with %0d of %0d words held",
                      winner, p_wr_count[winner*11 +: 11], head_len[winner]);
    end
`endif

endmodule
