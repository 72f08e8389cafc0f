Design review
=============

Each row is a fault shown in the plan by a concrete case, with its severity,
the fix now in the specification, and the test or run that covers it. Rows R1
to R14 come from the first review of the plan, rows S1 to S5 from a second
one, rows L1 to L3 from a review of the landed tree, rows G1 to G5 from
the review of the deinterlacer and clock-gate change, rows C1 to C9
from the review of the complete subsystem and its I/O budgets, rows T1 to
T3 from the review of the tally-border change, rows T4 to T7 from the
review of the border tied to the frame, rows H1 to H5 from the review of
the host tool, rows X1 to X5 from the review of the clear handshake, the
payload crossings and the capture diagnostics, and rows F1 to F5 from the
review of the 50 Hz standards. A covering test
marked "open" is not yet written or has not yet passed, and the README lists
it among the known issues.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The capture clock stops, the loss hold resets the presence divider, and
       no toggle ever reaches the core again, so capture never relocks.
     - high
     - The presence divider and toggle take the power-on reset only. The hold
       is released 256 core clocks (4.7 us) after the toggle runs again.
     - ``loss_midline_i60``, ``loss_midfield_i60``, ``loss_midline_p30``, ``loss_midfield_p30``, ``soft_reset_capture_relock``
   * - R2
     - A reset of one side of the capture FIFO leaves the other side's pointer
       at 290, so the reader drains 734 stale words.
     - high
     - Every dual-clock FIFO clears both sides through a four-phase clear
       handshake and stays closed until both sides are out of reset.
     - ``reset_capture_midtraffic``, ``reset_memory_midtraffic``, ``reset_core_midtraffic``, ``reset_output_midtraffic``, and the FIFO unit suite (``tb/unit/infra``)
   * - R3
     - A memory reset in mid-burst leaves a client 156 words short of its
       read for ever.
     - high
     - Each bridge gives its client a far-reset pulse. The client drops its
       outstanding requests and restarts at its next field or frame.
     - ``mem_reset_burst_a``, ``mem_reset_burst_b``, ``mem_reset_frees_ready_fields``
   * - R4
     - The core takes fields n, n+3, n+6 of alternating parity with no way to
       know their parity, and one history plane mixes both parities.
     - high
     - START carries the parity and sequence, DONE carries them to the ring
       manager, and history has one plane for each parity.
     - ``static_detail_core40``, ``static_detail_core54``, ``static_detail_core74``, and the full-length 1080i60 run
   * - R5
     - A phase enable on the 148.5 MHz clock times the two-pixel output logic
       at 6.73 ns instead of its silicon 13.47 ns.
     - high
     - The output logic runs on the 74.25 MHz PLL output through the divider
       wrapper, and only I/O cells run at 148.5 MHz.
     - the full-size place and route (output clock met on four seeds) and the video output budget in the FPGA prototype notes
   * - R6
     - A 1080p30 frame of 4,147,200 B overruns a field slot of 2,073,600 B.
     - medium
     - Slots are one frame each, and a bypass job holds F0 only.
     - ``p30_frame_whole`` and the full-length 1080p30 run
   * - R7
     - A capture that waits for the next F-bit change completes its first
       field 2 lines before the two-field limit.
     - medium
     - Capture starts at the first active line of the next field. The
       specification records the 1080i60 and 1080p30 arithmetic.
     - ``loss_midline_i60`` and ``loss_midline_p30``, which measure the first complete field in field periods
   * - R8
     - Super-white 0x3FB rounds to 0xFF and leaves as 0x3FC, and a matte of
       0xFF or 0x00 does the same, forming a false TRS.
     - medium
     - Capture saturates to 1 to 254, and the formatter clamps active samples
       to 0x004 to 0x3FB.
     - ``superwhite_input``, ``extreme_matte``
   * - R9
     - An output reset in mid-frame makes the owner show a half-written
       buffer.
     - medium
     - Every message carries its index, and the owner shows the matte until
       the first DONE after its reset.
     - the triple-buffer Murphi model, ``reset_output_midtraffic``
   * - R10
     - A Gray pointer stepping every 7.41 ns was allowed 18.52 ns of routed
       delay, so two of its bits could be sampled from different steps.
     - medium
     - Gray pointers and handshake payloads are bounded by the smaller of the
       two periods, for delay and for skew.
     - ``check_crossings`` on every routed run, and the planted fault that drops a synchronizer stage
   * - R11
     - A 256-word write burst granted before its data arrives holds channel B
       for 4.74 us while the output FIFO drains.
     - medium
     - A write burst is granted only when its whole length is in the port's
       write FIFO.
     - the write-grant assertion in ``mem_channel``, counted by ``r11_write_grant``
   * - R12
     - The USB and BT.1120 inputs miss hold on a primary clock with no
       input delay.
     - medium
     - Every data and flag input of both ports uses the fixed input delay.
     - the I/O timing budgets in the FPGA prototype notes, with assumed figures marked
   * - R13
     - The loss hold wipes the capture trace that recorded the loss.
     - medium
     - Trace control and status take the power-on reset only, and a unit is
       forced to stopped when its domain is reset.
     - ``r13_capture_trace_survives_loss`` (trigger on a TRS error, clock
       pulled, record read over the host bridge with the error at index PRE),
       ``trace_capture_clock_stop``, ``trace_capture_domain_reset`` to
       ``trace_output_domain_reset``, and the trace unit suite cases
       ``clock_stop_during_capture``, ``clock_return_in_reset`` and
       ``domain_reset_during_capture``
   * - R14
     - The loss hold, soft resets and PLL locks cross domains but are not in
       the crossing table.
     - low
     - The table lists each reset path and its synchronizer.
     - ``check_crossings``, which accepts a reset path only through a reset synchronizer

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset of one domain clears the FIFO pointers of a running
       neighbour asynchronously, so the arbiter samples a flag in the middle
       of its change.
     - high
     - No pointer of a running side changes asynchronously. A reset only
       raises the clear request, and each side clears its own pointers
       synchronously inside the handshake.
     - ``s1_core_reset_capture_whole``, ``s1_output_reset_writer_whole``, and the FIFO unit suite
   * - S2
     - A core reset in mid-burst reopens the F0 port while the controller is
       still returning 139 words of the old burst.
     - high
     - The controller finishes the burst with reads dropped and writes masked
       by DQM, and the bridge stays closed until the burst is over.
     - ``s2_core_reset_in_read_burst_a``, ``s2_core_reset_in_write_burst_b``, and the masked-finish cases of the memory unit suite
   * - S3
     - A silicon pin serializer makes its own divide-by-two on the opposite
       edge and sends pixel 1 before pixel 0.
     - medium
     - The divided clock leaves the subsystem with the video pair
       (``vout_clk``), and the serializer takes its phase from it.
     - ``serializer_from_vout_clk`` with both divider phases, ``wrapper_equivalence_phase0``, ``wrapper_equivalence_phase1``
   * - S4
     - A register write that timed out during a capture reset is performed
       when the clock returns, or its late acknowledge completes the next
       access.
     - medium
     - A slave leaving reset waits for the request to fall before it accepts
       one. The master reports a timeout until it has seen the acknowledge
       low and discards an acknowledge it is not waiting for. Each request
       carries a tag that the answer returns, and the master drops an answer
       with the wrong tag, which covers a clock that stops without a reset.
     - ``s4_write_to_stopped_capture``, ``s4_traffic_after_return``, ``reg_timeout_capture`` to ``reg_timeout_output``, and the infra unit case ``answer held over a clock stop is dropped``
   * - S5
     - History planes hold power-up garbage, or history of a picture from
       before an input loss, and the first frames differ between power-ups.
     - medium
     - A valid flag for each plane, cleared by reset, loss, a bypass job, an
       epoch change or an abandoned job, and set when a whole plane has been
       written. An invalid plane reads as 0.
     - ``s5_history_after_loss``, ``s5_powerup_equivalence``

Landed tree
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The memory clock meets by 0.6 % on seed 3, where the Gray decode of
       the synchronized read pointer in the read FIFO of port A1 is mapped as
       a ripple of nine LUTs. On seed 4 the worst path is the read
       multiplexer of the memory register file, routed across 15 columns.
       Port 4 and a trace unit have still to join the domain.
     - medium
     - Pointers of six bits or more are decoded in two register stages of one
       LUT level each, so a pop reaches the write count one clock later. The
       memory register file registers a one-hot select from the address and
       takes the data a clock later, and its slave waits that clock
       (``DATA_STAGES`` 2).
     - the pointer latency case of the FIFO unit suite (``tb/unit/infra``),
       the host unit suite, ``runs/2026-12-21-fullsize-memmargin`` (seeds 3
       and 4)
   * - L2
     - The wrapper equivalence cases compared output clocks one fast period
       apart whenever the 148.5 MHz clock rose first. Verilator takes a level
       already high at its first evaluation as no edge, so the silicon
       divider missed the first fast edge that the testbench's aligned clock
       counted. A head register on every RAM FIFO moved a DONE into that
       6.7 ns window, and one frame showed a different job in each build. A
       read of the word being written gave unknown data in the silicon model
       and the old word on the FPGA.
     - medium
     - The testbench evaluates the model once with every clock low and starts
       the aligned clock in the phase that ``+div_phase`` gives the divider.
       Both sets run i60 in both phases at four clock phase seeds, and a case
       fails if two clocks rose in one step. The FPGA RAM wrapper gives
       unknown data on a collision in simulation.
     - ``wrapper_equivalence_phase0``, ``wrapper_equivalence_phase1``,
       ``wrapper_equivalence_seed2_phase0`` to ``wrapper_equivalence_seed4_phase1``
   * - L3
     - A 1080p30 clock that returns just under the release and arming time
       (8.77 us) before a frame's first active line leaves capture in reset
       when the frame starts, so capture writes again after two field
       periods and that time, not within two.
     - low
     - The specification derives the worst figure, 2.0005 field periods, and
       3.9205 for the first complete frame. The README keeps the miss.
     - the arithmetic in the specification (Input loss and relock). No
       testbench case returns the clock at that point (open).

Deinterlacer and clock gates
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The host loads the palette, font and cell RAMs while their layers are
       off and their gates closed. The silicon RAMs see no gated edge and keep
       their power-up contents, the FPGA RAMs take the writes, and the first
       graphics frame differs between the builds.
     - high
     - Host write ports, registers and enable bits stay on the ungated clock.
       Only fetch and datapath logic sits behind a gate, and a RAM behind a
       gate takes the gate's enable on its read enable.
     - ``g1_layers_loaded_while_disabled`` on both wrapper sets,
       ``layers_loaded_while_disabled`` of the compositor unit suite
   * - G2
     - A registered copy of a gate enable opens the FPGA flops one clock after
       the silicon gate, so a job ends a clock later in one build.
     - medium
     - The enable flop is duplicated, each copy kept from merging and driving
       its own gate, and the wrapper's enable output is never registered
       again. The clock check after synthesis fails on any flop loaded from a
       gate enable register.
     - ``gates_switch_every_job`` on both wrapper sets with
       ``gate_equivalence`` and ``gate_equivalence_seed2`` to
       ``gate_equivalence_seed4`` (equal output hashes, no two clocks rising
       in one step), ``check_clocks`` in CI. The deinterlacer's gated logic
       is idle on the first gated edge after a job start, so a registered
       enable leaves its outputs unchanged and only the structural check can
       see it.
   * - G3
     - A fast pan leaves 15 in a history plane, the input is lost and comes
       back on a still picture in intra-only mode, and the first adaptive job
       takes the decayed history, so the still picture stays interpolated for
       about 30 jobs.
     - medium
     - A plane's valid flag is also cleared by a format change and by a full
       job in a mode other than adaptive or blend picture.
     - ``g3_intra_to_adaptive_history_invalid``, ``history_format_change``,
       ``s5_history_after_loss``, the history cases of the deinterlacer unit
       suite
   * - G4
     - At a pair whose two pixels choose directions 1 and -2, chroma has no
       single direction, and a direction of 1 is no whole chroma offset.
     - medium
     - Chroma follows the direction that the pair's even pixel took, halved,
       when it is -2 or 2 and passed the edge margin. Every other pair takes
       the 4-tap filter.
     - ``deinterlace_diagonal_edges`` and ``deinterlace_direction_ties_and_margin``
       of the reference model, ``direction_-2_top`` to ``direction_2_bottom``
       and ``tie_-1_and_1`` to ``tie_-2_and_2`` of the deinterlacer unit suite
   * - G5
     - Four F0 lines read and one written, two of F-1 and three of F-2 make
       ten line buffers, not nine.
     - low
     - The count is ten, 20 blocks, and 22 with the history lines.
     - the deinterlacer's block RAM count in ``make ooc`` (22 DP16KD)

Complete subsystem
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The planted fault that turns the FPGA clock-gate wrapper into
       ``gclk = clk & en`` is still marked equivalent, from the time when no
       unit used the gate. Fourteen gates now clock their flops through
       ``gclk``, so the fault is a live gated clock and no check runs it.
     - high
     - The row is active again. It was the only row marked equivalent.
     - ``make faults``, row 6, caught by ``check_clocks`` (8324 clock pins
       driven by logic)
   * - C2
     - A trace unit stops while the host samples its status. Running,
       triggered, stopped and the acknowledge cross in one synchronizer with
       no bound on the skew between bits, so the host can read IDLE between
       TRIGGERED and STOPPED, or take the acknowledge of an ARM before
       running and read the old state.
     - medium
     - The recorder keeps a three-bit Gray state code, and its acknowledge
       changes only on a clock where the code does not. The four bits cross
       in one synchronizer bounded like a Gray pointer, and the triggered
       flag crosses with the held record. The five TRACE_STATUS values and
       every legal change between host clocks are specified.
     - ``trace_capture_status_sequence`` to ``trace_output_status_sequence``
       at seeds 1 to 3 under the testbench's synchronizer skew model (15 of
       16 runs fail on the old recorder), the one-bit assertion in the
       recorder, the crossing check
   * - C3
     - A register added to the trace request module, or to a module that
       drives the read address of a dual-clock block RAM, is trusted by the
       crossing check as payload, because the check knew payloads by module
       name. A synchronizer of five unrelated levels passed as five
       synchronizers.
     - medium
     - Every crossing register is made in an always block marked with its
       kind (``vpu_crossing``), which synthesis keeps on each flop, and the
       check judges a crossing by the marks alone. Only a Gray mark allows
       several bits into one synchronizer.
     - ``check_crossings`` seen failing on the five-bit trace synchronizer
       and on an unmarked register added to ``trace_request``
       (``runs/2026-12-21-trace-crossings``)
   * - C4
     - The output FIFO is starved for longer than a horizontal blanking
       interval. The debt is paid only on clocks without a FIFO word, so the
       next line starts shifted and every later line of the frame stays
       shifted.
     - medium
     - Every active pair is its own word or black, and late words are
       dropped. A line that starts with its data behind stops the fetch,
       drains the outstanding words and restarts ahead. The TRS positions
       never move.
     - ``underflow_resync_long_stall``, ``underflow_old_words_at_frame_start``,
       ``underflow_debt_mem_stall``, the stall cases of the output unit suite
   * - C5
     - A register slave's clock stops inside a read without a reset and
       returns after the host's timeout. The slave answers the next request
       with the data of the old one.
     - low
     - Every request carries a tag that the answer returns, and the master
       drops an answer with the wrong tag and asks again within the same
       timeout.
     - ``reg_memory_clock_stop_in_access``, ``reg_core_clock_stop_in_access``,
       ``reg_output_clock_stop_in_access``, the infra unit case ``answer held
       over a clock stop is dropped``
   * - C6
     - No test arms a trace unit in the first clock after its probed
       domain's reset ends.
     - low
     - No change to the design. The capture unit is armed on every host
       clock around the end of the loss hold, and every unit right behind its
       soft reset release. The bridge cannot land a packet sooner than 11
       host clocks after a soft reset ends.
     - ``trace_capture_arm_at_reset_release`` to
       ``trace_output_arm_at_reset_release``,
       ``trace_capture_arm_first_clock_after_loss_hold``
   * - C7
     - Fast-mode tLOW is 20 ns above 1.3 us at 74.25 MHz, and the
       standard-mode data hold is 10 ns below its 3.45 us maximum at the
       reset divider. With the maximum rise times a board can have, both
       fail.
     - low
     - The master steps in tenths of a bit, with SDA changed one step after
       SCL falls. Every bus time keeps at least 9 % to its limit with the
       maximum rise and fall times at the specified dividers (71 and 19 at
       54 MHz, 98 and 27 at 74.25 MHz). The master follows a second master
       that pulls SCL low.
     - ``i2c_write_read_standard``, ``i2c_write_read_fast`` and the I2C unit
       suite with target models whose lines rise over 1000 ns and 300 ns
       (``runs/2026-12-21-i2c-bus-times``)
   * - C8
     - On a rotating thin line, intra only, edge-directed interpolation gives
       36.3 dB Y against 40.4 dB for a line average, because directions -2
       and 2 pair background with background beside the line and carry
       95.5 % of the error.
     - low
     - A direction is taken only when its average lies within the range of
       the vertical neighbours. The thin line now gives 44.85 dB against
       43.47 dB (whole-frame figures), with the static and chroma-edge
       sequences exact.
     - ``deinterlace_direction_outside_range`` of the reference model, the 18
       range cases of the deinterlacer unit suite,
       ``runs/2026-12-21-deint-edge-rule``
   * - C9
     - The I/O budgets taken from the Trellis database and the routed clock
       insertion show three misses: the DQ output enable of SDRAM A, driven
       by one fabric flop 4.7 ns from its farthest pad (-0.480 ns), and the
       USB TXE# and RXF# flags, routed from their pads into fabric logic
       (-2.760 ns and -0.948 ns).
     - medium
     - TXE#, RXF# and the read data are taken in the I/O registers of their
       pins, and the bridge acts on them a clock later, holding a written
       byte until it knows the byte was taken. Each DQ enable is copied into
       the tristate register of every DQ pin. The input delays are set as
       tap counts, because the zero-hold setting had been built as no delay.
       Every margin is positive on the four seeds of the release.
     - ``usb_flag_phases`` and the host unit suite's stall patterns, the I/O
       budgets of ``fpga/README.md`` (I/O timing) from
       ``runs/2026-12-22-fullsize``

Tally border
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Program, opaque, whole-frame rectangle 4 pairs and 8 rows thick. The
       last pair of a frame is in the border, so when the state is written
       off and the gate closes at the next job start, the generator keeps
       "inside, program colour". A mix stage that trusts it paints every pair
       of the next frame. One that reads the wrapper's enable output is right
       on the FPGA and wrong in silicon, whose enable output is tied high.
       After power-up the flag is unknown.
     - high
     - The mix stage takes the alpha as 0 unless its own job copy of the
       state, a flop of the ungated clock, is lit, and ANDs that with the
       generator's flag. The wrapper's enable output drives only flops
       behind the gate.
     - ``tally_gate_close_last_pair`` and ``tally_gate_close_last_pair_p30``
       on both wrapper sets, the compositor unit case of the first name, and
       the four-state run with the border never enabled
   * - T2
     - A source on program with a red border loses its input clock. The
       output repeats the last frame with the border, and a write of preview
       or off is never taken, because no job starts while no field arrives.
       A dead source shows as on air for the whole loss.
     - high
     - While the input is lost, a write to a job-start layer register starts
       a loss job on the fields of the last job, with the history taken as
       zero and not written back. A loss job in progress when the input
       returns finishes first. LOSS_MATTE still shows the plain matte.
     - ``tally_loss_1080i60`` and ``tally_loss_1080p30`` on both wrapper
       sets, and ``full_loss_1080i60`` with a tally change during the loss in
       ``make sim-full``
   * - T3
     - The tally registers were to sit in the core register file but count
       with the graphics unit. A module list cannot take part of a module, so
       either about 150 register bits with decode and read-back are counted
       nowhere, or the whole register file joins the graphics unit and its
       tenth is taken of a larger figure.
     - medium
     - The tally registers, decode, read-back and job copies are the module
       ``tally_regs`` on the graphics unit's list. Both units are measured
       by one script before and after the change, and the full-size use of
       the whole design grows by no more than the two allowances together.
     - ``make budget`` against ``fpga/budget_baseline.tsv``
       (``runs/2026-12-22-budget-baseline``), and the full-size utilisation
       before and after (``runs/2026-12-22-release2``): the full-size design
       grows by 322 of the 336 allowed and the keyer and blender meets its
       tenth, but the graphics unit misses (1,749 against 1,646, listed)
   * - T4
     - 1080p30, program, reset thickness. With only pair 8 and row 16
       compared, the flag set at pair 0 clears at pair 8 and is never set
       again, so the border is an L. With one set and clear flag an axis, a
       side of 600 pairs sets at 0, sets again at 360 and clears at 600, so
       pairs 600 to 959 show video. At thickness 0, a set that wins over the
       clear at pair 0 paints the whole picture.
     - high
     - Four inner edges (``S``, ``W/2 - S``, ``T``, ``H - T``), one flag a
       bar, the border the OR of the four, and a clear wins over a set on the
       same pair or row. Thickness 0 draws no bar and half or more fills.
     - ``tally_thickness_i60`` and ``tally_thickness_p30`` on both wrapper
       sets, the compositor suite's ``tally_thickness`` on three rasters, and
       the reference model's tally tests, at 0, 1, just under half, half,
       past half and 2047 on each axis and both, each frame counted against
       the four inequalities as well as the model
   * - T5
     - The allowance is 149. The second release's parts sum to 223 of its
       252 growth. Dropping the rectangle arithmetic and four comparisons
       but adding two parallel subtractors leaves about 152 with every
       register write-only, and read-back cost about 24 LUT4 a register.
     - medium
     - The far inner edges may be formed once a job before the first pair.
       Only TALLY_CONTROL is read back. The 29 LUT4 outside the listed
       modules are found and assigned.
     - ``make budget`` against ``fpga/budget_baseline.tsv``
       (``runs/2026-12-22-budget-frame-tied``): the graphics unit 1,625
       against 1,646 and the keyer and blender 1,919 against 2,058, with no
       new block RAM or multiplier. The 29 are 24 carry cells that nextpnr
       inserts on the six chains of release 2.0, three constant drivers and
       two LUT4 misread from the synthesis log
   * - T6
     - 1080p30, DI_MODE adaptive. The deinterlacer holds one slot, the clock
       stops and the host writes the tally. A loss job in the adaptive mode
       reads F-1 and F-2 from slots that hold stale fields, or that the field
       writer is granted when the clock returns during the job. In 1080i60 a
       second loss one field after a return leaves only one field held.
     - medium
     - A loss job repeats the last job: a bypass as a bypass, a full job in
       the DI_MODE mode only while the F-1 and F-2 slots still hold the last
       job's fields, and an intra job otherwise.
     - ``tally_loss_bypass_adaptive``, ``tally_loss_again_i60`` and
       ``tally_loss_again_p30`` on both wrapper sets. The granted-again
       branch is never reached (listed in the README)
   * - T7
     - 1080i60, program, input lost, the output holds the last frame with its
       border. A core reset returns the tally to off and forgets the held
       slots, so a later write of preview starts no loss job and the program
       border stays for the whole loss. A memory reset in the middle of a
       loss job does the same.
     - medium
     - After a core or memory reset during the loss the core holds the last
       frame stale, and the output shows the plain matte until the first
       frame that a job finishes after the reset. A write made during a
       running loss job, or taken by one that is abandoned, starts one more
       loss job, or is taken by the next job when none can run.
     - ``tally_loss_core_reset_i60``, ``tally_loss_core_reset_p30``,
       ``tally_loss_memory_reset_i60``, ``tally_loss_memory_reset_p30``,
       ``tally_loss_write_during_job_i60`` and
       ``tally_loss_write_during_job_p30`` on both wrapper sets, with
       ``tally_loss_matte_i60`` and ``_p30`` for LOSS_MATTE. The memory reset
       cases first found an underflow counted for the word that the closing
       read FIFO took away, fixed in the port bridge
   * - T7a
     - Follow-up of T7. A core reset held during the loss clears ``stale``
       and the loss level, so frames that start while it is held, and for
       up to ``LOSS_CYCLES`` + 6 core clocks and 2 output clocks after the
       release, repeat the held frame with its border and not the matte.
     - low
     - No RTL change. The window is stated in the Loss jobs section and the
       reset table of the specification, and in the Core section and the
       concurrent-request table of the interface document.
     - ``tally_loss_core_reset_hold_i60`` and ``tally_loss_core_reset_hold_p30``
       on both wrapper sets, with a frame start placed inside the window

Host tool
---------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A run is killed after it sent a register read and before it read the
       reply. The next run sends a block of zeros through buffered writes,
       reads the stale reply and the first 0xFF 0x03, and stops with dozens of
       0xFF 0x03 still queued, so its next read is out of step. A 0xFF 0x03
       inside a trace or memory payload also passes for the marker, and a
       read-back cannot show what the zeros completed, because write-only
       registers and RAM data ports read 0.
     - high
     - The tool keeps a journal of every request in flight. To recover it
       sends 1,031 zeros (its longest packet), drains until the link is quiet
       for longer than the longest reply and the link latency together, and
       requires the exact ID reply and nothing after it. It reports what each
       cut request may have written for every number of its bytes that can
       have arrived, restores the address register of a RAM data port, and
       repeats the request whole. The interface document's recovery rule says
       the same.
     - ``recover_register_write``, ``recover_memory_write`` and
       ``recover_trace_read`` (``tb/link_cases.py``) on both wrapper sets,
       each cut at several byte positions, and the recovery tests of the
       tool's unit suite
   * - H2
     - At the CI raster of 64 x 16 a graphics line and a frame line each fill
       their stride, so a plane written as one run from its base passes. At
       full size a graphics line of 480 words sits in a stride of 512, and
       row r would be fetched 128r pixels from its data. The load time of
       35 ms leaves out the wait for each burst's PRECHARGE.
     - high
     - The memory layout's formulas live in the map with the registers, and
       the tool takes every row address from them. The link binaries run at
       48 x 16, where a frame line of 24 words sits in a stride of 32 and a
       graphics line of 12 in 16. The full-size figure is about 39 ms.
     - ``memory_layers`` and ``memory_blocks`` on both wrapper sets, the
       full-size address tests of the tool's unit suite, and
       ``full_plane_load`` (``make host-full``)
   * - H3
     - Capture is STOPPED with a full record when the input is lost, and the
       loss hold drops an ARM. TRACE_STATUS shows ARMED for a few clocks and
       then the old record, so a wait for STOPPED succeeds and the old record
       is written out as new. SOFT_RESET does the same. After a capture
       clock-loss stop the returning clock writes up to three samples into
       indices 0 to 2.
     - medium
     - Before an ARM the tool checks that the unit's domain is out of reset
       and answers, and for capture that the input is not lost. After the ARM
       it requires ARMED or TRIGGERED behind three host register reads. It
       marks indices 0 to 2 invalid after a clock-stopped stop.
     - ``trace_arm_refused_loss``, ``trace_arm_refused_reset`` and
       ``trace_capture_clock_loss`` on both wrapper sets
   * - H4
     - A CI frame takes two read replies, about 68 us of host time, against
       a CI output frame of 15.5 us, and the triple buffer hands the dumped
       buffer back to the writer, so the dump tears.
     - medium
     - The dump clears the core's CONTROL bit 0, waits until no job runs,
       dumps the buffer of the last job and restores CONTROL.
     - ``frame_dump`` on both wrapper sets, against the reference model's
       frame of that job
   * - H5
     - A sweep of reset values reads the refresh counters at 8 or more, the
       memory STATUS at 3 and a matte-frame counter that grows each frame,
       reads 0 from write-only registers with reset values, and gets TIMEOUT
       from a domain in reset.
     - medium
     - The map marks every register static, live or write-only and names
       the writes that act. Static registers are checked exactly, write-only
       ones for 0 and live ones by their rule.
     - ``regmap_reset``, ``regmap_rw_fields``, ``regmap_ro_writes``,
       ``regmap_bad_addresses`` and ``soft_reset_<domain>`` on both wrapper
       sets

Clear handshake, payload crossings and diagnostics
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A core SOFT_RESET during traffic on the frame writer's port, write
       pointer at 5 (Gray 0111). A reset that cleared the pointer while it
       raised ``clear_req`` could let a pointer bit reach the open memory
       side before the request, which then pops a stale request. A model
       that checks a side only when it opens never looks at that side.
     - high
     - Pointers take no reset and are cleared only inside the handshake.
       The Murphi model checks in every state that an open side's copy is
       zero or a value launched since its own last clear. It found the
       handshake as built unsafe under a second reset inside a handshake,
       so the handshake now keeps its state on the power-on reset of each
       side and a domain reset asks for a handshake through a synchronized
       ``in_reset``, with ``want`` and ``reset_unseen``.
     - ``fifo_clear`` and ``fifo_clear_liveness`` pass in ``make model``,
       with the as-built handshake, the first attempt and twelve planted
       faults as expected counterexamples; the FIFO unit case that replays
       the as-built trace failed on the RTL before the fix and passes after
       it
   * - X2
     - Every counterexample of the clear model rests on one line arriving a
       clock before another or on a mixed pointer copy. Plain-flop
       synchronizers deliver every bit exactly two clocks late, so a unit
       case built from a trace passes on the unfixed RTL.
     - medium
     - The FIFO unit bench sets each synchronizer bit to one or two clocks
       by writing the second flop after the edge, checks the copy invariant
       and the clear rule in every clock, and replays each trace.
     - ``+replay`` and ``+replay_model`` groups of the FIFO unit suite on
       both wrapper sets and in Icarus; ``clear_faults.sh``, in which five
       planted copies fail their case and the tolerated early request
       passes every case
   * - X3
     - 1080i60 with field N's first active line 50 us after the clock
       returns. The presence divider runs free, so the release falls
       anywhere in a band, and a reference timed from the return alone
       takes one field for every divider phase while the design may take
       N or N + 1.
     - medium
     - The specification gives the release band and the first-field rule.
       The reference capture leaves the hold at the band's end, the source
       returns its clock only where no field starts in the undecided span,
       and one directed case returns it inside the span and accepts either
       field. The counts need no scaling at CI size.
     - ``loss_return_before_band``, ``loss_return_in_band`` and
       ``loss_return_after_span`` on both wrapper sets, the band check of
       ``cap_rst_n`` in every loss case, and ``release_plants.sh``, whose
       early and late releases each fail a loss case
   * - X4
     - LOSS_MATTE set, the capture clock stops, and a core SOFT_RESET is
       held inside the loss. The core's loss level is at its reset value
       while the reset is held, so a testbench that judges the windows by
       that level fails a correct design, or passes a late or missing
       detection.
     - medium
     - The windows are judged from the source model's stop and return times
       and a model of the divider's phase, with the output's crossing as the
       only tolerance. The loss level and LOSS_EVENTS are checked against the
       same instants and the specification's bands.
     - ``loss_matte_edges_*``, ``loss_short_stop_i60``,
       ``tally_loss_core_reset_hold_i60``, ``_p30`` and
       ``tally_loss_core_reset_hold_matte_i60`` on both wrapper sets, and
       ``loss_plants.sh``, whose early and late detection and late
       LOSS_MATTE sample each fail a window case
   * - X5
     - A capture write one host clock after the capture clock's last edge is
       answered TIMEOUT, and the loss hold resets the register, so a
       read-back passes at every offset. The payload window of that request
       never closes, and the next request trips a payload check on a correct
       design.
     - medium
     - The interface document states both outcomes and the tool reports
       them. The payload window ends at the take, at the far side's reset or
       at a withdrawal after a timeout, and the bridge reuses a payload only
       after that.
     - ``capture_write_short_stop`` and ``capture_write_long_stop`` at eight
       offsets on both wrapper sets, the payload assertion in every top-level
       run with ``payload_withdraw`` and ``payload_plant.sh``, and the tool's
       ``test_capture_write`` unit tests

50 Hz standards
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The output sends 1080p60, the host selects 1080p50 during frame k, and
       the capture clock stops shortly before frame k ends with LOSS_MATTE
       set. Detection completes in frame k + 1, which lasts 20.0 ms, so a
       matte window restated in time at 1080p60 fails a correct design, and
       one restated at 1080p50 loosens every 1080p60 case. A formatter that
       falls back to 1080p60 on its own reset passes every case.
     - medium
     - Every window given in output frames is judged by counting the frames
       that the output decoder sees. The release of an output reset starts a
       frame, at which the formatter takes the register, and the register and
       the standard in use take only the power-on reset.
     - ``standard_loss_matte_pending``, ``standard_tally_60_to_50``,
       ``standard_tally_50_phases``, ``standard_tally_50_to_60``,
       ``standard_write_before_output_reset``,
       ``standard_write_in_output_reset``,
       ``standard_output_reset_keeps_50`` and
       ``standard_memory_reset_pending`` on both wrapper sets, the output
       unit suite, and ``standard_plants.sh``, whose formatter reset to
       1080p60 and windows restated at 1080p60 each fail a case
   * - F2
     - Four inputs and two outputs make eight pairings. The plan ran five of
       them at full length and took 1080p30 to 1080p50 at no size, while
       1080p25 to 1080p60 has the lowest core rate with channel B carrying
       the whole 1080p60 read beside the frame writes.
     - medium
     - One second at full size of each of the eight pairings with every
       layer on, and 1080p30 to 1080p50 in CI.
     - ``out50_from_p30`` and the other ``out50_from_*`` cases on both
       wrapper sets, and the eight full-size pairing runs of ``make
       sim-full``
   * - F3
     - The triple buffer drops a frame only when two jobs finish within one
       output frame, and the core's frame period is longer than either output
       frame at full size, so a case that expects FRAMES_DROPPED to rise from
       1080i60 to 1080p50 fails a correct design. The core's rate depends on
       the input, and the fields left unprocessed were counted nowhere.
     - low
     - The specification gives the core's rate and channel B's load for each
       pairing and states that FRAMES_DROPPED stays at zero in steady state
       at full size. The release records the fields left unprocessed from
       the sequence numbers of the processed frames.
     - the eight full-size pairing runs of ``make sim-full``, and
       ``out50_from_i60_core30`` in CI, which slows the core so that a job
       outlasts a field as at full size and requires zero drops
   * - F4
     - A 1080i60 source switches to 2640-sample lines at line 300 of a field
       and keeps its line numbers, F and V bits and active samples. With no
       length counted as an error the field ends clean, while the plan's case
       expects it to end with an error.
     - low
     - Every active line of a field must have the length, EAV to EAV, of
       the field's first active line, and a field with another length ends
       with an error. A length of neither family alone is no error, and
       blanking lines are not compared.
     - ``input_change_vblank_i60_i50``, ``input_change_vblank_p30_p25``,
       ``input_change_in_field_i60_i50`` and
       ``input_change_in_field_p30_p25`` on both wrapper sets, the capture
       unit suite and the reference model's capture tests, and
       ``line_plants.sh``
   * - F5
     - The map's sweep writes every read-write register, reads it back and
       restores it. It writes the 1080p50 code during 1080p60 video, and a
       frame boundary before the restore sends a whole 1080p50 frame that
       the case did not ask for.
     - low
     - The map marks STANDARD as a write that acts at the next frame
       boundary. The sweep writes only the two legal codes, waits for STATUS
       bit 5 to show each, and the output decoder follows. A write of 2 or 3
       is ignored.
     - ``regmap_standard``, ``regmap_rw_fields``, ``cli_standard`` and
       ``soft_reset_output`` over the link on both wrapper sets, and
       ``standard_unused_codes``
