// Host domain: USB FIFO bridge, host packets, register master and host memory clients.
module host_top #(
  parameter int REG_TIMEOUT = 1024
) (
  input  logic             clk,
  input  logic             rst_n,

  // USB FIFO bridge
  input  logic [7:0]       usb_d_in,
  output logic [7:0]       usb_d_out,
  output logic             usb_d_oe,
  input  logic             usb_rxf_n,
  input  logic             usb_txe_n,
  output logic             usb_rd_n,
  output logic             usb_wr_n,
  output logic             usb_oe_n,

  output logic [3:0]       soft_reset,

  // register crossings, 0 capture, 1 memory, 2 core, 3 output
  output logic [3:0]       reg_req,
  output logic [4*46-1:0]  reg_req_payload,
  input  logic [3:0]       reg_ack,
  input  logic [4*34-1:0]  reg_ack_payload,

  // host client of the channel A port bridge
  output logic             mema_cmd_valid,
  input  logic             mema_cmd_ready,
  output logic             mema_cmd_write,
  output logic [23:0]      mema_cmd_addr,
  output logic [8:0]       mema_cmd_len,
  output logic             mema_wr_valid,
  input  logic             mema_wr_ready,
  output logic [31:0]      mema_wr_data,
  input  logic             mema_rd_valid,
  output logic             mema_rd_ready,
  input  logic [31:0]      mema_rd_data,
  input  logic             mema_port_open,
  input  logic             mema_far_reset,
  input  logic             mema_wr_ack,

  // host client of the channel B port bridge
  output logic             memb_cmd_valid,
  input  logic             memb_cmd_ready,
  output logic             memb_cmd_write,
  output logic [23:0]      memb_cmd_addr,
  output logic [8:0]       memb_cmd_len,
  output logic             memb_wr_valid,
  input  logic             memb_wr_ready,
  output logic [31:0]      memb_wr_data,
  input  logic             memb_rd_valid,
  output logic             memb_rd_ready,
  input  logic [31:0]      memb_rd_data,
  input  logic             memb_port_open,
  input  logic             memb_far_reset,
  input  logic             memb_wr_ack,

  // trace units, 0 capture, 1 memory, 2 core, 3 output
  output logic [3:0]       trace_reg_wr,
  output logic [3:0]       trace_reg_rd,
  output logic [3:0]       trace_reg_offset,
  output logic [31:0]      trace_reg_wdata,
  input  logic [4*32-1:0]  trace_reg_value,
  input  logic [3:0]       trace_reg_hit,
  output logic [3:0]       trace_read_en,
  output logic [10:0]      trace_read_index,
  input  logic [4*72-1:0]  trace_read_data,
  input  logic [3:0]       trace_stopped
);

  localparam logic [31:0] SUBSYSTEM_ID = 32'h5650_5531;

  localparam logic [7:0] ST_OK          = 8'h00;
  localparam logic [7:0] ST_TIMEOUT     = 8'h01;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h02;
  localparam logic [7:0] ST_BAD_OPCODE  = 8'h03;
  localparam logic [7:0] ST_PORT_CLOSED = 8'h04;
  localparam logic [7:0] ST_NOT_STOPPED = 8'h05;

  localparam int BYTE_FIFO_DEPTH = 16;
  localparam int TIMER_WIDTH     = $clog2(REG_TIMEOUT) + 1;

  // BYTE FIFOS
  logic       rx_push, rx_pop, rx_empty;
  logic [7:0] d_in_q;          // read data from the pins' I/O registers
  logic [7:0] rx_head;
  logic [4:0] rx_count;
  logic       tx_push, tx_pop, tx_empty;
  logic [7:0] tx_head, tx_data;
  logic [4:0] tx_count;

  host_fifo #(.WIDTH(8), .DEPTH(BYTE_FIFO_DEPTH)) u_rx_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rx_push),
    .push_data (d_in_q),
    .pop       (rx_pop),
    .head      (rx_head),
    .empty     (rx_empty),
    .count     (rx_count)
  );

  host_fifo #(.WIDTH(8), .DEPTH(BYTE_FIFO_DEPTH)) u_tx_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (tx_push),
    .push_data (tx_data),
    .pop       (tx_pop),
    .head      (tx_head),
    .empty     (tx_empty),
    .count     (tx_count)
  );

  // USB BUS
  // RXF#, TXE# and the read data are taken in the pins' I/O registers, so
  // the bus logic learns what happened at an edge one clock after it. A read
  // byte is pushed a clock late and dropped when RXF# was high. A write is
  // known to be taken only a clock after its edge, so WR# is low on at most
  // every other edge and the byte stays in usb_d_out until it is taken.
  typedef enum logic [1:0] {BUS_IDLE, BUS_READ, BUS_WRITE} bus_t;

  bus_t       bus;
  logic       rxf_n_q;
  logic       txe_n_q;
  logic       rd_n_q;          // RD# and WR# at the edge of those samples
  logic       wr_n_q;
  logic       tx_held;         // usb_d_out holds a byte not yet known taken
  logic       tx_taken;
  logic       tx_waiting;
  logic       rx_room;
  logic       tx_full;
  logic       tx_load;
  logic       want_write;
  logic       want_read;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      d_in_q  <= '0;
      rxf_n_q <= 1'b1;
      txe_n_q <= 1'b1;
    end else begin
      d_in_q  <= usb_d_in;
      rxf_n_q <= usb_rxf_n;
      txe_n_q <= usb_txe_n;
    end

  // RD# is decided a clock ahead and its byte pushed a clock after the read,
  // so a read needs room for the bytes of the last edge and the next two.
  assign rx_room    = rx_count <= 5'(BYTE_FIFO_DEPTH - 3);
  assign tx_full    = tx_count == 5'(BYTE_FIFO_DEPTH);
  assign rx_push    = !rd_n_q && !rxf_n_q;
  assign tx_taken   = !wr_n_q && !txe_n_q;
  assign tx_waiting = tx_held && !tx_taken;
  assign want_write = (tx_waiting || !tx_empty) && !txe_n_q;
  assign want_read  = !rxf_n_q && rx_room;
  assign tx_load    = bus == BUS_WRITE && usb_wr_n && !tx_waiting && !tx_empty && !txe_n_q;
  assign tx_pop     = tx_load;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus       <= BUS_IDLE;
      rd_n_q    <= 1'b1;
      wr_n_q    <= 1'b1;
      tx_held   <= 1'b0;
      usb_d_out <= '0;
      usb_d_oe  <= 1'b0;
      usb_rd_n  <= 1'b1;
      usb_wr_n  <= 1'b1;
      usb_oe_n  <= 1'b1;
    end else begin
      rd_n_q <= usb_rd_n;
      wr_n_q <= usb_wr_n;
      if (tx_load)
        tx_held <= 1'b1;
      else if (tx_taken)
        tx_held <= 1'b0;

      case (bus)
        // turnaround clock, nobody drives
        BUS_IDLE:
          if (want_write) begin
            usb_d_oe <= 1'b1;
            bus      <= BUS_WRITE;
          end else if (want_read) begin
            usb_oe_n <= 1'b0;
            bus      <= BUS_READ;
          end

        BUS_READ:
          if (want_write) begin
            usb_oe_n <= 1'b1;
            usb_rd_n <= 1'b1;
            bus      <= BUS_IDLE;
          end else begin
            usb_rd_n <= !want_read;
          end

        // A refused byte is sent again two clocks later whatever TXE# shows.
        // Waiting for TXE# low instead would lose to a TXE# that is low for
        // two clocks at a time, because the write lands two clocks after the
        // sample.
        BUS_WRITE:
          if (!usb_wr_n) begin
            usb_wr_n <= 1'b1;
          end else if (tx_waiting) begin
            usb_wr_n <= 1'b0;
          end else if (tx_load) begin
            usb_d_out <= tx_head;
            usb_wr_n  <= 1'b0;
          end else if (want_read) begin
            usb_d_oe <= 1'b0;
            bus      <= BUS_IDLE;
          end

        default:
          bus <= BUS_IDLE;
      endcase
    end

  // REGISTER CROSSINGS
  logic [3:0]       ack_seen;
  logic [3:0][45:0] payload;
  logic [3:0]       pending;        // timed out, acknowledge not yet seen low
  logic [3:0][33:0] ack_sampled;
  logic [3:0]       tag;            // of the next request
  logic [3:0]       unresolved;     // a timed-out request may still be answered

  vpu_sync #(.WIDTH(4)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  assign reg_req_payload = payload;

  // Acknowledge payloads are registered every clock with no logic ahead, to
  // keep each crossing a single net. A slave sets its payload on the edge
  // that raises its acknowledge, and the sample taken on the edge where
  // ack_seen rises is already settled.
  always_ff @(posedge clk)
    ack_sampled <= reg_ack_payload;

  // MEMORY CLIENT
  logic        channel;          // of the access in progress, 1 for B
  logic        cmd_valid;
  logic        cmd_write;
  logic [23:0] cmd_addr;
  logic [8:0]  cmd_len;
  logic        wr_valid;
  logic [31:0] wr_data;

  assign mema_cmd_valid = cmd_valid && !channel;
  assign memb_cmd_valid = cmd_valid && channel;
  assign mema_cmd_write = cmd_write;
  assign memb_cmd_write = cmd_write;
  assign mema_cmd_addr  = cmd_addr;
  assign memb_cmd_addr  = cmd_addr;
  assign mema_cmd_len   = cmd_len;
  assign memb_cmd_len   = cmd_len;
  assign mema_wr_valid  = wr_valid && !channel;
  assign memb_wr_valid  = wr_valid && channel;
  assign mema_wr_data   = wr_data;
  assign memb_wr_data   = wr_data;

  // Read words go to the read buffer or are dropped, so the host never
  // holds back a bridge.
  assign mema_rd_ready  = 1'b1;
  assign memb_rd_ready  = 1'b1;

  logic        cmd_ready_sel, wr_ready_sel, rd_valid_sel, wr_ack_sel;
  logic [31:0] rd_data_sel;
  logic        port_lost;

  assign cmd_ready_sel = channel ? memb_cmd_ready : mema_cmd_ready;
  assign wr_ready_sel  = channel ? memb_wr_ready  : mema_wr_ready;
  assign rd_valid_sel  = channel ? memb_rd_valid  : mema_rd_valid;
  assign rd_data_sel   = channel ? memb_rd_data   : mema_rd_data;
  assign wr_ack_sel    = channel ? memb_wr_ack    : mema_wr_ack;
  assign port_lost     = channel ? (!memb_port_open || memb_far_reset)
                                 : (!mema_port_open || mema_far_reset);

  // PACKET STATE
  typedef enum logic [3:0] {
    P_OPCODE,
    P_HEADER,
    P_DISPATCH,
    P_REG_START,
    P_REG_WAIT,
    P_MW_DATA,
    P_MW_ACK,
    P_MR_DATA,
    P_MR_FETCH,
    P_MR_BYTES,
    P_TR_FETCH,
    P_TR_WAIT,
    P_TR_LOAD,
    P_TR_BYTES,
    P_REPLY
  } packet_t;

  packet_t state;
  logic [7:0]  opcode;
  logic [47:0] header;
  logic [2:0]  header_left;
  logic [47:0] reply;
  logic [2:0]  reply_left;
  logic        reply_words;      // read words follow the reply
  logic        reply_samples;    // trace samples follow the reply
  logic [TIMER_WIDTH-1:0] timer;
  logic [31:0] timeouts;
  logic [31:0] scratch;

  // The request is latched at dispatch, so the handshake states never wait
  // on the opcode and address decode.
  logic [1:0]  request_crossing;
  logic [44:0] request;          // write, register, data

  logic [16:0] words_left;       // write words still to come from the host
  logic [1:0]  byte_index;
  logic [23:0] word_bytes;
  logic        mem_reject;
  logic        mem_failed;
  logic        mem_acked;
  logic [8:0]  word_index;
  logic [8:0]  word_total;

  logic [1:0]  trace_unit;
  logic [10:0] trace_index;      // record index of the sample being read
  logic [10:0] trace_left;       // samples still to send after this one
  logic [71:0] sample_word;
  logic [3:0]  sample_byte;

  // HEADER FIELDS
  logic [15:0] reg_address;
  logic [3:0]  domain;
  logic [1:0]  crossing;
  logic        reg_write;
  logic [31:0] mem_target;
  logic [15:0] mem_count;
  logic        mem_channel;
  logic        mem_range_ok;
  logic        mem_open;

  assign reg_address  = opcode == 8'h01 ? header[47:32] : header[15:0];
  assign domain       = reg_address[15:12];
  assign crossing     = 2'(domain - 4'd1);
  assign reg_write    = opcode == 8'h01;
  assign mem_target   = header[47:16];
  assign mem_count    = header[15:0];
  assign mem_channel  = mem_target[24];
  assign mem_range_ok = mem_target[31:25] == '0 && mem_count[15:8] == '0
                        && {1'b0, mem_target[7:0]} + {1'b0, mem_count[7:0]} <= 9'd255;
  assign mem_open     = mem_channel ? memb_port_open : mema_port_open;

  logic [7:0]  read_unit;
  logic [15:0] read_start;
  logic [15:0] read_count;
  logic        read_range_ok;

  assign read_unit     = header[39:32];
  assign read_start    = header[31:16];
  assign read_count    = header[15:0];
  assign read_range_ok = read_unit < 8'd4 && {1'b0, read_start} + {1'b0, read_count} <= 17'd2047;

  // LOCAL REGISTERS
  // The trace units sit at 0x100 + 0x10 * unit.
  logic [31:0] local_value;
  logic        local_hit;
  logic        trace_address;
  logic [1:0]  trace_select;

  assign trace_address    = reg_address[11:6] == 6'b000100;
  assign trace_select     = reg_address[5:4];
  assign trace_reg_offset = reg_address[3:0];
  assign trace_reg_wdata  = header[31:0];

  always_comb begin
    trace_reg_wr = '0;
    trace_reg_rd = '0;
    if (state == P_DISPATCH && domain == 4'd0 && trace_address) begin
      trace_reg_wr[trace_select] = opcode == 8'h01;
      trace_reg_rd[trace_select] = opcode == 8'h02;
    end
  end

  always_comb begin
    local_hit   = 1'b1;
    local_value = '0;
    if (trace_address) begin
      local_hit   = trace_reg_hit[trace_select];
      local_value = trace_reg_value[trace_select*32 +: 32];
    end else begin
      case (reg_address[11:0])
        12'h000: local_value = SUBSYSTEM_ID;
        12'h001: local_value = {28'b0, soft_reset};
        12'h002: local_value = {28'b0, pending};
        12'h003: local_value = timeouts;
        12'h004: local_value = scratch;
        default: local_hit   = 1'b0;
      endcase
    end
  end

  // TRACE READ
  assign trace_read_en    = state == P_TR_FETCH ? 4'b0001 << trace_unit : 4'b0000;
  assign trace_read_index = trace_index;

  // READ BUFFER
  logic [31:0] read_word;
  logic        buffer_we;

  assign buffer_we = state == P_MR_DATA && rd_valid_sel && !port_lost && word_index != word_total;

  vpu_ram_dp #(.WIDTH(32), .DEPTH(256)) u_read_buffer (
    .wclk  (clk),
    .we    (buffer_we),
    .waddr (word_index[7:0]),
    .wdata (rd_data_sel),
    .rclk  (clk),
    .re    (state == P_MR_FETCH),
    .raddr (word_index[7:0]),
    .rdata (read_word)
  );

  // BYTE STROBES
  logic take_write_byte;

  assign take_write_byte = state == P_MW_DATA && words_left != '0 && !rx_empty
                           && !(byte_index == 2'd3 && wr_valid && !wr_ready_sel);

  assign rx_pop = (state == P_OPCODE || state == P_HEADER) ? !rx_empty : take_write_byte;

  always_comb begin
    tx_push = 1'b0;
    tx_data = reply[47:40];
    if (state == P_REPLY)
      tx_push = !tx_full;
    if (state == P_MR_BYTES) begin
      tx_push = !tx_full;
      tx_data = read_word[{~byte_index, 3'b000} +: 8];
    end
    if (state == P_TR_BYTES) begin
      tx_push = !tx_full;
      tx_data = sample_word[71:64];
    end
  end

  // PACKET MACHINE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= P_OPCODE;
      opcode      <= '0;
      header      <= '0;
      header_left <= '0;
      reply       <= '0;
      reply_left  <= '0;
      reply_words <= 1'b0;
      reply_samples <= 1'b0;
      timer       <= '0;
      timeouts    <= '0;
      request_crossing <= '0;
      request     <= '0;
      scratch     <= '0;
      soft_reset  <= '0;
      reg_req     <= '0;
      payload     <= '0;
      pending     <= '0;
      tag         <= '0;
      unresolved  <= '0;
      channel     <= 1'b0;
      cmd_valid   <= 1'b0;
      cmd_write   <= 1'b0;
      cmd_addr    <= '0;
      cmd_len     <= '0;
      wr_valid    <= 1'b0;
      wr_data     <= '0;
      words_left  <= '0;
      byte_index  <= '0;
      word_bytes  <= '0;
      mem_reject  <= 1'b0;
      mem_failed  <= 1'b0;
      mem_acked   <= 1'b0;
      word_index  <= '0;
      word_total  <= '0;
      trace_unit  <= '0;
      trace_index <= '0;
      trace_left  <= '0;
      sample_word <= '0;
      sample_byte <= '0;
    end else begin
      for (int i = 0; i < 4; i++)
        if (pending[i] && !reg_req[i] && !ack_seen[i])
          pending[i] <= 1'b0;

      case (state)
        P_OPCODE:
          if (!rx_empty) begin
            opcode        <= rx_head;
            reply_words   <= 1'b0;
            reply_samples <= 1'b0;
            state         <= P_HEADER;
            case (rx_head)
              8'h01, 8'h03, 8'h04: header_left <= 3'd6;
              8'h02:               header_left <= 3'd2;
              8'h05:               header_left <= 3'd5;
              default: begin
                reply      <= {8'hFF, ST_BAD_OPCODE, 32'b0};
                reply_left <= 3'd2;
                state      <= P_REPLY;
              end
            endcase
          end

        P_HEADER:
          if (!rx_empty) begin
            header      <= {header[39:0], rx_head};
            header_left <= header_left - 1'b1;
            if (header_left == 3'd1)
              state <= P_DISPATCH;
          end

        P_DISPATCH:
          case (opcode)
            8'h01, 8'h02: begin
              reply_left <= opcode == 8'h02 ? 3'd6 : 3'd2;
              state      <= P_REPLY;
              if (domain == 4'd0) begin
                reply <= {opcode | 8'h80, local_hit ? ST_OK : ST_BAD_ADDRESS,
                          reg_write ? 32'b0 : local_value};
                if (reg_write && reg_address[11:0] == 12'h001) soft_reset <= header[3:0];
                if (reg_write && reg_address[11:0] == 12'h004) scratch    <= header[31:0];
              end else if (domain > 4'd4) begin
                reply <= {opcode | 8'h80, ST_BAD_ADDRESS, 32'b0};
              end else if (pending[crossing]) begin
                reply    <= {opcode | 8'h80, ST_TIMEOUT, 32'b0};
                timeouts <= timeouts + 1'b1;
              end else begin
                timer            <= '0;
                request_crossing <= crossing;
                request          <= {reg_write, reg_address[11:0], header[31:0]};
                state            <= P_REG_START;
              end
            end

            8'h05: begin
              reply_left  <= 3'd2;
              state       <= P_REPLY;
              trace_unit  <= read_unit[1:0];
              trace_index <= read_start[10:0];
              trace_left  <= read_count[10:0];
              if (!read_range_ok) begin
                reply <= {8'h85, ST_BAD_ADDRESS, 32'b0};
              end else if (!trace_stopped[read_unit[1:0]]) begin
                reply <= {8'h85, ST_NOT_STOPPED, 32'b0};
              end else begin
                reply         <= {8'h85, ST_OK, 32'b0};
                reply_samples <= 1'b1;
              end
            end

            8'h03: begin
              channel    <= mem_channel;
              words_left <= {1'b0, mem_count} + 17'd1;
              byte_index <= '0;
              mem_reject <= !mem_range_ok;
              mem_failed <= mem_range_ok && !mem_open;
              mem_acked  <= 1'b0;
              cmd_valid  <= mem_range_ok && mem_open;
              cmd_write  <= 1'b1;
              cmd_addr   <= mem_target[23:0];
              cmd_len    <= {1'b0, mem_count[7:0]} + 9'd1;
              state      <= P_MW_DATA;
            end

            default: begin
              channel    <= mem_channel;
              reply_left <= 3'd2;
              word_index <= '0;
              word_total <= {1'b0, mem_count[7:0]} + 9'd1;
              cmd_write  <= 1'b0;
              cmd_addr   <= mem_target[23:0];
              cmd_len    <= {1'b0, mem_count[7:0]} + 9'd1;
              if (!mem_range_ok) begin
                reply <= {8'h84, ST_BAD_ADDRESS, 32'b0};
                state <= P_REPLY;
              end else if (!mem_open) begin
                reply <= {8'h84, ST_PORT_CLOSED, 32'b0};
                state <= P_REPLY;
              end else begin
                cmd_valid <= 1'b1;
                state     <= P_MR_DATA;
              end
            end
          endcase

        // A request is raised only while its acknowledge is seen low, so an
        // acknowledge left over from a timed-out request is never taken.
        P_REG_START: begin
          timer <= timer + 1'b1;
          if (!ack_seen[request_crossing]) begin
            reg_req[request_crossing] <= 1'b1;
            payload[request_crossing] <= {tag[request_crossing], request};
            state                     <= P_REG_WAIT;
          end else if (timer == TIMER_WIDTH'(REG_TIMEOUT - 1)) begin
            reply    <= {opcode | 8'h80, ST_TIMEOUT, 32'b0};
            timeouts <= timeouts + 1'b1;
            state    <= P_REPLY;
          end
        end

        // An answer with the other tag is for a request that timed out
        // before a clock stop. It is dropped, and the request is raised again
        // once that acknowledge has fallen, within the same timeout.
        P_REG_WAIT: begin
          timer <= timer + 1'b1;
          if (ack_seen[request_crossing] && ack_sampled[request_crossing][33] != tag[request_crossing]) begin
            reg_req[request_crossing]    <= 1'b0;
            unresolved[request_crossing] <= 1'b0;
            state                        <= P_REG_START;
          end else if (ack_seen[request_crossing]) begin
            reg_req[request_crossing]    <= 1'b0;
            tag[request_crossing]        <= !tag[request_crossing];
            unresolved[request_crossing] <= 1'b0;
            if (ack_sampled[request_crossing][32])
              reply <= {opcode | 8'h80, ST_BAD_ADDRESS, 32'b0};
            else
              reply <= {opcode | 8'h80, ST_OK, request[44] ? 32'b0 : ack_sampled[request_crossing][31:0]};
            state <= P_REPLY;
          end else if (timer == TIMER_WIDTH'(REG_TIMEOUT - 1)) begin
            reg_req[request_crossing] <= 1'b0;
            pending[request_crossing] <= 1'b1;
            reply                     <= {opcode | 8'h80, ST_TIMEOUT, 32'b0};
            timeouts                  <= timeouts + 1'b1;
            state                     <= P_REPLY;

            // Only the first of several timeouts changes the tag, because the
            // slave can hold only the access it took before its clock stopped.
            if (!unresolved[request_crossing]) begin
              tag[request_crossing]        <= !tag[request_crossing];
              unresolved[request_crossing] <= 1'b1;
            end
          end
        end

        // Every data byte of a write is taken, also when it is rejected or
        // its port closes, so the host stays in step.
        P_MW_DATA: begin
          if (cmd_valid && cmd_ready_sel)
            cmd_valid <= 1'b0;
          if (wr_valid && wr_ready_sel)
            wr_valid <= 1'b0;
          if (wr_ack_sel)
            mem_acked <= 1'b1;

          if (take_write_byte) begin
            word_bytes <= {word_bytes[15:0], rx_head};
            byte_index <= byte_index + 1'b1;
            if (byte_index == 2'd3) begin
              words_left <= words_left - 1'b1;
              if (!mem_reject && !mem_failed) begin
                wr_valid <= 1'b1;
                wr_data  <= {word_bytes, rx_head};
              end
            end
          end

          if (words_left == '0 && !cmd_valid && !wr_valid) begin
            reply_left <= 3'd2;
            if (mem_reject) begin
              reply <= {8'h83, ST_BAD_ADDRESS, 32'b0};
              state <= P_REPLY;
            end else if (mem_failed) begin
              reply <= {8'h83, ST_PORT_CLOSED, 32'b0};
              state <= P_REPLY;
            end else begin
              state <= P_MW_ACK;
            end
          end

          if (port_lost && !mem_reject) begin
            mem_failed <= 1'b1;
            cmd_valid  <= 1'b0;
            wr_valid   <= 1'b0;
          end
        end

        P_MW_ACK:
          if (mem_acked || wr_ack_sel) begin
            reply <= {8'h83, ST_OK, 32'b0};
            state <= P_REPLY;
          end else if (port_lost) begin
            reply <= {8'h83, ST_PORT_CLOSED, 32'b0};
            state <= P_REPLY;
          end

        P_MR_DATA: begin
          if (cmd_valid && cmd_ready_sel)
            cmd_valid <= 1'b0;
          if (buffer_we)
            word_index <= word_index + 1'b1;

          if (port_lost) begin
            cmd_valid <= 1'b0;
            reply     <= {8'h84, ST_PORT_CLOSED, 32'b0};
            state     <= P_REPLY;
          end else if (word_index == word_total) begin
            reply       <= {8'h84, ST_OK, 32'b0};
            reply_words <= 1'b1;
            word_index  <= '0;
            state       <= P_REPLY;
          end
        end

        P_MR_FETCH: begin
          byte_index <= '0;
          state      <= P_MR_BYTES;
        end

        P_MR_BYTES:
          if (!tx_full) begin
            byte_index <= byte_index + 1'b1;
            if (byte_index == 2'd3) begin
              word_index <= word_index + 1'b1;
              if (word_index + 9'd1 == word_total)
                state <= P_OPCODE;
              else
                state <= P_MR_FETCH;
            end
          end

        // A sample is read two clocks after its strobe, then sent as nine
        // bytes from bits 71:64 down.
        P_TR_FETCH:
          state <= P_TR_WAIT;

        P_TR_WAIT:
          state <= P_TR_LOAD;

        P_TR_LOAD: begin
          sample_word <= trace_read_data[trace_unit*72 +: 72];
          sample_byte <= '0;
          state       <= P_TR_BYTES;
        end

        P_TR_BYTES:
          if (!tx_full) begin
            sample_word <= sample_word << 8;
            sample_byte <= sample_byte + 1'b1;
            if (sample_byte == 4'd8) begin
              trace_index <= trace_index + 1'b1;
              trace_left  <= trace_left - 1'b1;
              state       <= trace_left == '0 ? P_OPCODE : P_TR_FETCH;
            end
          end

        P_REPLY:
          if (!tx_full) begin
            reply      <= reply << 8;
            reply_left <= reply_left - 1'b1;
            if (reply_left == 3'd1 && reply_words)
              state <= P_MR_FETCH;
            else if (reply_left == 3'd1 && reply_samples)
              state <= P_TR_FETCH;
            else if (reply_left == 3'd1)
              state <= P_OPCODE;
          end

        default:
          state <= P_OPCODE;
      endcase
    end

endmodule
