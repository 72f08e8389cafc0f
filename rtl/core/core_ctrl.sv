// Core domain control: field ring manager, input loss and deinterlacer job sequencer.
module core_ctrl #(
  parameter int H_ACTIVE      = 1920,
  parameter int V_ACTIVE      = 1080,
  parameter int LOSS_CYCLES   = 128,
  parameter int RETURN_CYCLES = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  // Input loss
  input  logic        presence_toggle,
  output logic        cap_hold,
  output logic        input_lost,

  // Ring messages from the field writer
  output logic        ring_in_rd_en,
  input  logic [31:0] ring_in_rd_data,
  input  logic        ring_in_rd_empty,
  input  logic        ring_in_r_open,
  input  logic        ring_in_r_far_reset,

  // Ring messages to the field writer
  output logic        ring_out_wr_en,
  output logic [31:0] ring_out_wr_data,
  input  logic        ring_out_wr_full,
  input  logic        ring_out_w_open,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ring_out_w_far_reset,  // one reopen event is enough, taken from ring_in
  /* verilator lint_on UNUSEDSIGNAL */

  // Triple buffer messages to the owner
  output logic        tb_out_wr_en,
  output logic [31:0] tb_out_wr_data,
  input  logic        tb_out_wr_full,
  input  logic        tb_out_w_open,
  input  logic        tb_out_w_far_reset,

  // Triple buffer messages from the owner
  output logic        tb_in_rd_en,
  input  logic [31:0] tb_in_rd_data,
  input  logic        tb_in_rd_empty,
  input  logic        tb_in_r_open,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        tb_in_r_far_reset,     // one reopen event is enough, taken from tb_out
  /* verilator lint_on UNUSEDSIGNAL */

  // Jobs
  output logic        job_start      /*verilator public_flat_rd*/,
  output logic [1:0]  job_mode       /*verilator public_flat_rd*/,
  output logic        job_parity     /*verilator public_flat_rd*/,
  output logic        job_hist_valid /*verilator public_flat_rd*/,
  output logic        job_hist_write,
  output logic        job_loss       /*verilator public_flat_rd*/,
  output logic [23:0] job_f0_base,
  output logic [23:0] job_f1_base,
  output logic [23:0] job_f2_base,
  output logic [23:0] job_hist_base,
  output logic [23:0] job_buf_base   /*verilator public_flat_rd*/,
  output logic [1:0]  job_di_mode,
  output logic [15:0] job_weights,
  output logic [11:0] job_coring,
  output logic [7:0]  job_gain,
  output logic [6:0]  job_vtap,
  output logic [9:0]  job_edge,
  output logic        job_abort,
  input  logic        job_done,
  input  logic        job_hist_written,
  input  logic [4:0]  port_far_reset,    // A1, A2, A3, A4, B1
  input  logic [4:0]  port_open,

  // Registers
  input  logic        cfg_control,
  input  logic [1:0]  cfg_di_mode,
  input  logic [15:0] cfg_di_weights,
  input  logic [11:0] cfg_di_coring,
  input  logic [7:0]  cfg_di_gain,
  input  logic [6:0]  cfg_di_vtap,
  input  logic [9:0]  cfg_di_edge,
  input  logic        layer_written,     // a job-start layer register is written on this clock
  output logic [4:0]  status,
  output logic        ev_jobs,
  output logic        ev_jobs_abandoned,
  output logic        ev_loss_events,
  output logic [31:0] last_job
);

  localparam int WORDS            = H_ACTIVE / 2;
  localparam int LINE_STRIDE      = 1 << $clog2(WORDS);
  localparam int SLOT_WORDS       = V_ACTIVE * LINE_STRIDE;
  localparam int HIST_STRIDE      = 1 << $clog2(H_ACTIVE / 8);
  localparam int HIST_PLANE_WORDS = (V_ACTIVE / 2) * HIST_STRIDE;
  localparam int HIST_BASE        = 8 * SLOT_WORDS;

  localparam logic [3:0] MSG_NEED     = 4'h1;
  localparam logic [3:0] MSG_DONE     = 4'h2;
  localparam logic [3:0] MSG_GRANT    = 4'h3;
  localparam logic [3:0] MSG_REQUEST  = 4'h4;
  localparam logic [3:0] MSG_TB_DONE  = 4'h5;
  localparam logic [3:0] MSG_TB_GRANT = 4'h6;

  localparam logic [1:0] MODE_BYPASS = 2'd0;
  localparam logic [1:0] MODE_FULL   = 2'd1;
  localparam logic [1:0] MODE_INTRA  = 2'd2;

  localparam logic [1:0] SLOT_FREE   = 2'd0;
  localparam logic [1:0] SLOT_WRITER = 2'd1;
  localparam logic [1:0] SLOT_READY  = 2'd2;
  localparam logic [1:0] SLOT_HELD   = 2'd3;

  // Slot bases come from a table of constants, so no multiplier is inferred
  function automatic logic [23:0] slot_base_of(input logic [2:0] index);
    slot_base_of = '0;
    for (int i = 0; i < 8; i++)
      if (index == 3'(i)) slot_base_of = 24'(i * SLOT_WORDS);
  endfunction

  typedef enum logic [2:0] {
    C_IDLE,
    C_MSG_APPLY,
    C_MSG_SCAN,
    C_MSG_GRANT,
    C_JOB_SCAN_F0,
    C_JOB_CHECK,
    C_JOB_SCAN_REF,
    C_JOB_START
  } ctrl_state_t;

  // INPUT LOSS
  logic lost, loss_event;

  loss_detect #(
    .LOSS_CYCLES   (LOSS_CYCLES),
    .RETURN_CYCLES (RETURN_CYCLES)
  ) u_loss (
    .clk             (clk),
    .rst_n           (rst_n),
    .presence_toggle (presence_toggle),
    .lost            (lost),
    .loss_event      (loss_event)
  );

  assign cap_hold   = lost;
  assign input_lost = lost;

  // RING TABLE
  logic [1:0]  slot_state [8] /*verilator public_flat_rd*/;
  logic [15:0] slot_seq [8];
  logic        slot_parity [8];
  logic        slot_progressive [8];
  logic [15:0] slot_ord [8];
  logic        slot_current [8];   // stored in the current epoch

  logic [15:0] ord_count;          // DONE messages with ok since reset

  // CONTROL STATE
  ctrl_state_t state;
  logic [2:0]  scan_index;
  logic [15:0] scan_age;

  logic        loss_pending;
  logic        ring_far_pending;
  logic        done_seen;
  logic        abort_seen;
  logic        fresh;              // a field became READY since the last job scan

  // Message being handled
  logic [3:0]  msg_type;
  logic [2:0]  msg_slot;
  logic        msg_restart;
  logic        msg_ok;
  logic        msg_progressive;
  logic        msg_parity;
  logic [15:0] msg_seq;

  // Grant search
  logic        free_found;
  logic [2:0]  free_index;
  logic        old_found;
  logic [2:0]  old_index;
  logic [15:0] old_age;

  // Job search
  logic        f0_found;
  logic [2:0]  f0_index;
  logic [15:0] f0_age;
  logic [15:0] f0_seq;
  logic        f0_parity;
  logic        f0_progressive;
  logic [15:0] f0_ord;
  logic        f1_found;
  logic [2:0]  f1_index;
  logic        f2_found;
  logic [2:0]  f2_index;
  logic        last_valid;
  logic [15:0] last_f0_ord;
  logic [2:0]  last_f0_index;      // slots of the last job that started
  logic [2:0]  last_f1_index;
  logic [2:0]  last_f2_index;
  logic        last_f0_kept;       // its F0 slot still holds that field
  logic        last_refs_kept;     // a full job, and its F-1 and F-2 slots still hold theirs

  // Loss jobs
  logic        layer_pending;      // a job-start layer register written since the last job start
  logic        start_loss;

  // Held frame after a reset
  logic        stale_reset;        // no job has finished since a core or memory reset
  logic        stale;              // the output must not show the held frame

  // Job and history
  logic        job_running;
  logic [1:0]  job_buffer;
  logic [1:0]  hist_valid;
  logic        hist_armed;
  logic        hist_parity;
  logic [15:0] job_f0_seq /*verilator public_flat_rd*/;
  logic [15:0] job_f1_seq /*verilator public_flat_rd*/;
  logic [15:0] job_f2_seq /*verilator public_flat_rd*/;

  // Triple buffer
  logic        have_buffer;
  logic [1:0]  buffer;
  logic        tb_req_pending;
  logic        tb_done_pending;
  logic [1:0]  tb_done_buffer;

  assign scan_age = ord_count - slot_ord[scan_index];

  // IDLE DECISIONS
  logic events_due, take_message, job_ready, ports_ready, grant_valid;
  logic mode_uses_history;
  logic done_progressive, done_seen_once;   // format of the last DONE

  assign mode_uses_history = cfg_di_mode == 2'd0 || cfg_di_mode == 2'd3;
  logic [2:0] grant_slot;

  // The reopen pulse itself also blocks a message, so the epoch moves before
  // anything sent after the reopen is taken.
  assign ports_ready  = &port_open && ring_in_r_open && ring_out_w_open;
  assign events_due   = loss_pending || ring_far_pending || ring_in_r_far_reset
                        || (job_running && (abort_seen || done_seen));
  assign take_message = (state == C_IDLE) && !events_due && ring_in_r_open && !ring_in_rd_empty
                        && ring_out_w_open && !ring_out_wr_full;
  assign job_ready    = (state == C_IDLE) && !events_due && !take_message && cfg_control && !job_running
                        && have_buffer && fresh && ports_ready;

  // A loss job waits out the clock of loss_event, because the epoch and the
  // history flags change only on the next one.
  logic loss_ready;

  assign loss_ready = (state == C_IDLE) && !events_due && !take_message && !job_ready && !loss_event
                      && lost && layer_pending && cfg_control && !job_running && have_buffer && ports_ready
                      && last_f0_kept;

  assign ring_in_rd_en = take_message;

  // Reserved bits must be zero, otherwise the message is dropped unanswered
  logic message_ok;
  assign message_ok = (ring_in_rd_data[31:28] == MSG_NEED && ring_in_rd_data[27:0] == '0)
                   || (ring_in_rd_data[31:28] == MSG_DONE && ring_in_rd_data[7:3] == '0);

  assign grant_valid      = free_found || old_found;
  assign grant_slot       = free_found ? free_index : old_index;
  assign ring_out_wr_en   = (state == C_MSG_GRANT) && grant_valid && ring_out_w_open && !ring_out_wr_full;
  assign ring_out_wr_data = {MSG_GRANT, 25'b0, grant_slot};

  // TRIPLE BUFFER PORTS
  logic tb_grant;

  assign tb_in_rd_en    = !tb_in_rd_empty && tb_in_r_open;
  assign tb_grant       = tb_in_rd_en && (tb_in_rd_data[31:2] == {MSG_TB_GRANT, 26'b0});
  assign tb_out_wr_en   = tb_out_w_open && !tb_out_wr_full && (tb_done_pending || tb_req_pending);
  assign tb_out_wr_data = tb_done_pending ? {MSG_TB_DONE, 26'b0, tb_done_buffer} : {MSG_REQUEST, 28'b0};

  // The buffer counts as held until its DONE has left
  logic buffer_held, request_sent;

  assign buffer_held  = have_buffer || tb_done_pending || job_running;
  assign request_sent = tb_out_wr_en && !tb_done_pending;

  assign status = {stale, job_running, hist_valid, lost};

  // CONTROL
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        slot_state[i]       <= SLOT_FREE;
        slot_seq[i]         <= '0;
        slot_parity[i]      <= 1'b0;
        slot_progressive[i] <= 1'b0;
        slot_ord[i]         <= '0;
        slot_current[i]     <= 1'b0;
      end
      ord_count         <= '0;
      state             <= C_IDLE;
      scan_index        <= '0;
      loss_pending      <= 1'b0;
      ring_far_pending  <= 1'b0;
      done_seen         <= 1'b0;
      abort_seen        <= 1'b0;
      fresh             <= 1'b0;
      msg_type          <= '0;
      msg_slot          <= '0;
      msg_restart       <= 1'b0;
      msg_ok            <= 1'b0;
      msg_progressive   <= 1'b0;
      msg_parity        <= 1'b0;
      msg_seq           <= '0;
      free_found        <= 1'b0;
      free_index        <= '0;
      old_found         <= 1'b0;
      old_index         <= '0;
      old_age           <= '0;
      f0_found          <= 1'b0;
      f0_index          <= '0;
      f0_age            <= '0;
      f0_seq            <= '0;
      f0_parity         <= 1'b0;
      f0_progressive    <= 1'b0;
      f0_ord            <= '0;
      f1_found          <= 1'b0;
      f1_index          <= '0;
      f2_found          <= 1'b0;
      f2_index          <= '0;
      last_valid        <= 1'b0;
      last_f0_ord       <= '0;
      last_f0_index     <= '0;
      last_f1_index     <= '0;
      last_f2_index     <= '0;
      last_f0_kept      <= 1'b0;
      last_refs_kept    <= 1'b0;
      layer_pending     <= 1'b0;
      start_loss        <= 1'b0;
      job_running       <= 1'b0;
      job_buffer        <= '0;
      hist_valid        <= '0;
      hist_armed        <= 1'b0;
      hist_parity       <= 1'b0;
      job_f0_seq        <= '0;
      job_f1_seq        <= '0;
      job_f2_seq        <= '0;
      job_start         <= 1'b0;
      job_mode          <= MODE_BYPASS;
      job_parity        <= 1'b0;
      job_hist_valid    <= 1'b0;
      job_hist_write    <= 1'b0;
      job_loss          <= 1'b0;
      job_f0_base       <= '0;
      job_f1_base       <= '0;
      job_f2_base       <= '0;
      job_hist_base     <= '0;
      job_buf_base      <= '0;
      job_di_mode       <= '0;
      job_weights       <= '0;
      job_coring        <= '0;
      job_gain          <= '0;
      job_vtap          <= '0;
      job_edge          <= '0;
      done_progressive  <= 1'b0;
      done_seen_once    <= 1'b0;
      job_abort         <= 1'b0;
      ev_jobs           <= 1'b0;
      ev_jobs_abandoned <= 1'b0;
      ev_loss_events    <= 1'b0;
      last_job          <= '0;
      have_buffer       <= 1'b0;
      buffer            <= '0;
      tb_req_pending    <= 1'b1;
      tb_done_pending   <= 1'b0;
      tb_done_buffer    <= '0;
      stale_reset       <= 1'b1;
      stale             <= 1'b0;
    end else begin
      job_start         <= 1'b0;
      job_abort         <= 1'b0;
      ev_jobs           <= 1'b0;
      ev_jobs_abandoned <= 1'b0;
      ev_loss_events    <= loss_event;

      // History plane written by the last full job
      if (hist_armed && job_hist_written) begin
        hist_valid[hist_parity] <= 1'b1;
        hist_armed              <= 1'b0;
      end

      // Triple buffer messages
      // A REQUEST sent in the reopen clock already answers the far reset
      if (tb_out_wr_en) begin
        if (tb_done_pending) tb_done_pending <= 1'b0;
        else                 tb_req_pending  <= 1'b0;
      end
      if (tb_grant && !job_running && state != C_JOB_START) begin
        have_buffer <= 1'b1;
        buffer      <= tb_in_rd_data[1:0];
      end
      if (tb_out_w_far_reset && !buffer_held && !request_sent) tb_req_pending <= 1'b1;

      case (state)
        // EVENTS, MESSAGES AND JOB START
        C_IDLE: begin
          if (loss_pending || ring_far_pending) begin
            // A reopened ring port means the memory domain was reset under the stored fields
            for (int i = 0; i < 8; i++) slot_current[i] <= 1'b0;
            hist_valid       <= '0;
            hist_armed       <= 1'b0;
            loss_pending     <= 1'b0;
            ring_far_pending <= 1'b0;
            if (ring_far_pending) begin
              for (int i = 0; i < 8; i++)
                if (slot_state[i] == SLOT_READY) slot_state[i] <= SLOT_FREE;
              last_f0_kept   <= 1'b0;
              last_refs_kept <= 1'b0;
            end

          end else if (job_running && abort_seen) begin
            // Ports close under a job only on a memory reset, so every stored field goes too
            for (int i = 0; i < 8; i++)
              if (slot_state[i] == SLOT_READY || slot_state[i] == SLOT_HELD) slot_state[i] <= SLOT_FREE;
            job_running       <= 1'b0;
            job_abort         <= 1'b1;
            ev_jobs_abandoned <= 1'b1;
            last_f0_kept      <= 1'b0;
            last_refs_kept    <= 1'b0;
            if (job_loss) layer_pending <= 1'b1;
            hist_valid        <= '0;
            hist_armed        <= 1'b0;
            have_buffer       <= 1'b0;
            tb_req_pending    <= 1'b1;
            abort_seen        <= 1'b0;
            done_seen         <= 1'b0;

          end else if (job_running && done_seen) begin
            for (int i = 0; i < 8; i++)
              if (slot_state[i] == SLOT_HELD) slot_state[i] <= SLOT_READY;
            job_running     <= 1'b0;
            ev_jobs         <= 1'b1;
            have_buffer     <= 1'b0;
            tb_done_pending <= 1'b1;
            tb_done_buffer  <= job_buffer;
            tb_req_pending  <= 1'b1;
            stale_reset     <= 1'b0;
            done_seen       <= 1'b0;
            last_job        <= {job_f0_seq, 7'b0, job_loss, job_mode, job_parity, job_hist_valid, 2'b0, job_buffer};

          end else if (take_message) begin
            msg_type        <= message_ok ? ring_in_rd_data[31:28] : 4'h0;
            msg_restart     <= ring_in_rd_data[27];
            msg_ok          <= ring_in_rd_data[26];
            msg_progressive <= ring_in_rd_data[25];
            msg_parity      <= ring_in_rd_data[24];
            msg_seq         <= ring_in_rd_data[23:8];
            msg_slot        <= ring_in_rd_data[2:0];
            state           <= C_MSG_APPLY;

          end else if (job_ready) begin
            fresh      <= 1'b0;
            f0_found   <= 1'b0;
            scan_index <= '0;
            start_loss <= 1'b0;
            state      <= C_JOB_SCAN_F0;

          end else if (loss_ready) begin
            f0_index   <= last_f0_index;
            f1_index   <= last_f1_index;
            f2_index   <= last_f2_index;
            start_loss <= 1'b1;
            state      <= C_JOB_CHECK;
          end
        end

        // RING MANAGER
        C_MSG_APPLY: begin
          free_found <= 1'b0;
          old_found  <= 1'b0;
          scan_index <= '0;
          state      <= C_MSG_SCAN;

          // The writer holds at most one slot, so any slot still marked
          // WRITER on NEED or DONE is stale.
          if (msg_type == MSG_NEED || msg_type == MSG_DONE)
            for (int i = 0; i < 8; i++)
              if (slot_state[i] == SLOT_WRITER) slot_state[i] <= SLOT_FREE;

          // Restart moves the epoch before the field is stored. A failed
          // field moves it too, so fields on either side of the gap never
          // pair, even after seq and ord wrap.
          if (msg_type == MSG_DONE) begin
            // A DONE stores a new field in its slot, or frees it
            if (msg_slot == last_f0_index) last_f0_kept <= 1'b0;
            if (msg_slot == last_f1_index || msg_slot == last_f2_index) last_refs_kept <= 1'b0;
            if (msg_restart || !msg_ok)
              for (int i = 0; i < 8; i++) slot_current[i] <= 1'b0;
            // A new epoch or a change of format ends the history
            if (msg_restart || !msg_ok || (done_seen_once && msg_progressive != done_progressive)) begin
              hist_valid <= '0;
              hist_armed <= 1'b0;
            end
            if (msg_ok) begin
              done_progressive <= msg_progressive;
              done_seen_once   <= 1'b1;
            end
            if (msg_ok) begin
              ord_count                  <= ord_count + 16'd1;
              slot_state[msg_slot]       <= SLOT_READY;
              slot_seq[msg_slot]         <= msg_seq;
              slot_parity[msg_slot]      <= msg_parity;
              slot_progressive[msg_slot] <= msg_progressive;
              slot_ord[msg_slot]         <= ord_count;
              slot_current[msg_slot]     <= 1'b1;
              fresh                      <= 1'b1;
            end else begin
              slot_state[msg_slot]   <= SLOT_FREE;
              slot_current[msg_slot] <= 1'b0;
            end
          end else if (msg_type != MSG_NEED) begin
            state <= C_IDLE;
          end
        end

        C_MSG_SCAN: begin
          if (slot_state[scan_index] == SLOT_FREE && !free_found) begin
            free_found <= 1'b1;
            free_index <= scan_index;
          end
          if (slot_state[scan_index] == SLOT_READY && (!old_found || scan_age > old_age)) begin
            old_found <= 1'b1;
            old_index <= scan_index;
            old_age   <= scan_age;
          end
          scan_index <= scan_index + 3'd1;
          if (scan_index == 3'd7) state <= C_MSG_GRANT;
        end

        C_MSG_GRANT: begin
          // No FREE slot: the oldest READY field is dropped
          if (ring_out_wr_en) begin
            slot_state[grant_slot] <= SLOT_WRITER;
            if (grant_slot == last_f0_index) last_f0_kept <= 1'b0;
            if (grant_slot == last_f1_index || grant_slot == last_f2_index) last_refs_kept <= 1'b0;
          end
          state <= C_IDLE;
        end

        // JOB SEQUENCER
        C_JOB_SCAN_F0: begin
          if (slot_state[scan_index] == SLOT_READY && (!f0_found || scan_age < f0_age)) begin
            f0_found <= 1'b1;
            f0_index <= scan_index;
            f0_age   <= scan_age;
          end
          scan_index <= scan_index + 3'd1;
          if (scan_index == 3'd7) state <= C_JOB_CHECK;
        end

        C_JOB_CHECK: begin
          f0_seq         <= slot_seq[f0_index];
          f0_parity      <= slot_parity[f0_index];
          f0_progressive <= slot_progressive[f0_index];
          f0_ord         <= slot_ord[f0_index];
          f1_found       <= start_loss && last_refs_kept;
          f2_found       <= start_loss && last_refs_kept;
          scan_index     <= '0;
          // A loss job takes the last job's slots as they are
          if (start_loss)
            state <= C_JOB_START;
          else if (!f0_found || (last_valid && $signed(slot_ord[f0_index] - last_f0_ord) <= 0))
            state <= C_IDLE;
          else if (slot_progressive[f0_index])
            state <= C_JOB_START;
          else
            state <= C_JOB_SCAN_REF;
        end

        // F-1 and F-2 must match F0 in both seq and ord, so a field that
        // outlived a 16-bit wrap of seq never pairs again.
        C_JOB_SCAN_REF: begin
          if (slot_state[scan_index] == SLOT_READY && slot_current[scan_index]
              && !slot_progressive[scan_index]) begin
            if (slot_seq[scan_index] == f0_seq - 16'd1 && slot_ord[scan_index] == f0_ord - 16'd1
                && slot_parity[scan_index] != f0_parity) begin
              f1_found <= 1'b1;
              f1_index <= scan_index;
            end
            if (slot_seq[scan_index] == f0_seq - 16'd2 && slot_ord[scan_index] == f0_ord - 16'd2
                && slot_parity[scan_index] == f0_parity) begin
              f2_found <= 1'b1;
              f2_index <= scan_index;
            end
          end
          scan_index <= scan_index + 3'd1;
          if (scan_index == 3'd7) state <= C_JOB_START;
        end

        C_JOB_START: begin
          state <= C_IDLE;
          if (!ports_ready || !have_buffer) begin
            if (!start_loss) fresh <= 1'b1;
          end else begin
            job_start   <= 1'b1;
            job_running <= 1'b1;
            done_seen   <= 1'b0;
            abort_seen  <= 1'b0;
            last_valid  <= 1'b1;
            last_f0_ord <= f0_ord;
            job_buffer  <= buffer;
            job_parity  <= f0_parity;
            job_di_mode <= cfg_di_mode;
            job_weights <= cfg_di_weights;
            job_coring  <= cfg_di_coring;
            job_gain    <= cfg_di_gain;
            job_vtap    <= cfg_di_vtap;
            job_edge    <= cfg_di_edge;
            job_f0_seq  <= f0_seq;
            job_loss    <= start_loss;

            job_f0_base   <= slot_base_of(f0_index);
            job_buf_base  <= slot_base_of({1'b0, buffer});
            job_hist_base <= f0_parity ? 24'(HIST_BASE + HIST_PLANE_WORDS) : 24'(HIST_BASE);
            slot_state[f0_index] <= SLOT_HELD;
            last_f0_index        <= f0_index;
            last_f1_index        <= f1_index;
            last_f2_index        <= f2_index;
            last_f0_kept         <= 1'b1;

            // A loss job reads and writes no history and leaves the history
            // flags as they are. Its F0 is the last job's, so the record of
            // the last F0 does not change.
            if (f0_progressive) begin
              last_refs_kept <= 1'b0;
              job_mode       <= MODE_BYPASS;
              job_hist_valid <= 1'b0;
              job_hist_write <= 1'b0;
              job_f1_base    <= slot_base_of(f0_index);
              job_f2_base    <= slot_base_of(f0_index);
              job_f1_seq     <= f0_seq;
              job_f2_seq     <= f0_seq;
              if (!start_loss) begin
                hist_valid <= '0;
                hist_armed <= 1'b0;
              end
            end else if (f1_found && f2_found && (slot_current[f0_index] || start_loss)) begin
              last_refs_kept <= 1'b1;
              job_mode       <= MODE_FULL;
              job_f1_base    <= slot_base_of(f1_index);
              job_f2_base    <= slot_base_of(f2_index);
              job_f1_seq     <= slot_seq[f1_index];
              job_f2_seq     <= slot_seq[f2_index];
              // Weave-only and intra-only jobs leave the history untouched
              // and end its validity, so a later adaptive job starts afresh.
              if (start_loss) begin
                job_hist_valid <= 1'b0;
                job_hist_write <= 1'b0;
              end else if (mode_uses_history) begin
                hist_parity    <= f0_parity;
                job_hist_valid <= hist_valid[f0_parity];
                job_hist_write <= 1'b1;
                hist_armed     <= 1'b1;
              end else begin
                hist_parity    <= f0_parity;
                job_hist_valid <= 1'b0;
                job_hist_write <= 1'b0;
                hist_armed     <= 1'b0;
                hist_valid     <= '0;
              end
              slot_state[f1_index] <= SLOT_HELD;
              slot_state[f2_index] <= SLOT_HELD;
            end else begin
              last_refs_kept <= 1'b0;
              job_mode       <= MODE_INTRA;
              job_hist_valid <= 1'b0;
              job_hist_write <= 1'b0;
              job_f1_base    <= slot_base_of(f0_index);
              job_f2_base    <= slot_base_of(f0_index);
              job_f1_seq     <= f0_seq;
              job_f2_seq     <= f0_seq;
              if (!start_loss) hist_armed <= 1'b0;
            end
          end
        end

        default: state <= C_IDLE;
      endcase

      // EVENT LATCHES
      if (loss_event)          loss_pending     <= 1'b1;
      if (layer_written)       layer_pending    <= 1'b1;
      else if (job_start)      layer_pending    <= 1'b0;
      if (ring_in_r_far_reset) ring_far_pending <= 1'b1;
      if (job_running && job_done) done_seen <= 1'b1;
      if (job_running && (|port_far_reset || !(&port_open))) abort_seen <= 1'b1;

      // HELD FRAME
      // A far reset on the clock that queues DONE wins, so a frame that
      // straddles a memory reset is never trusted.
      if (ring_in_r_far_reset) stale_reset <= 1'b1;
      if (stale_reset && lost) stale <= 1'b1;
      else if (tb_grant && !stale_reset) stale <= 1'b0;
    end

  // CHECKS
`ifdef VPU_SIM
  always @(posedge clk)
    if (tb_grant)
      assert (!buffer_held)
        else $error("core_ctrl: triple-buffer GRANT %0d while buffer %0d is held", tb_in_rd_data[1:0], buffer);
`endif

endmodule
