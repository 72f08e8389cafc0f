# Top-level testbench

The testbench drives `vpu_top` from C++ under Verilator. It generates the six clocks and the reset pin, feeds a BT.1120 source, answers on both SDRAM buses and on the USB FIFO, and decodes the output port. Expected pictures come from the reference model in `ref/`. Everything is checked against the specification and the interface document, never against the RTL.

## Running

```
make -C tb test     # both wrapper sets, short frames, every case
make -C tb full     # 1920 x 1080 in a 2200 x 1125 raster, full SDRAM timing, outside CI
```

`make test` builds `build/tb/silicon` from `rtl/files_silicon.f` and `build/tb/fpga` from `rtl/files_fpga.f`, runs every scenario on both, runs the silicon set again with two more clock phase seeds (`+seed=2`, `+seed=3`), runs i60 on both sets in both divider phases and the gate scenario on both sets at seeds 2 to 4 for the equivalence cases, and prints one line per case and a last line `N passed, M failed`. It exits non-zero on a failed case, a failed build, a crash or a timeout. Logs are kept in `build/tb/runs/`. On commit 2422481 (release 1.0) `make test` gave 526 passed and 0 failed in CI. A single scenario runs as

```
build/tb/silicon/Vvpu_top +scenario=i60 +div_phase=0 +verbose
```

The CI parameters are H_ACTIVE 64, V_ACTIVE 16, H_TOTAL 96, H_TOTAL_50 116, V_TOTAL 24, V_START 5, INIT_CYCLES 200, REFRESH_CYCLES 768, LOSS_CYCLES 128, RETURN_CYCLES 256 and REG_TIMEOUT 1024. The input raster is the reference model's short raster, 96 samples a line with 26 lines (interlaced) or 24 lines (progressive), so the output frame period of 1152 clocks is close to one input field.

## Models

| Model | File | Checks |
|---|---|---|
| Clocks | `bench.h` | capture 74.25 MHz with drift up to 100 ppm and stop, core 54 MHz or as the case sets, memory 135 MHz, output 148.5 MHz with the edge-aligned 74.25 MHz, host 60 MHz; a drifting edge due with another rising edge is held back 1 ps |
| BT.1120 source | `video_source.h` | EAV, LN, CRC, SAV, F and V as in the reference raster; TRS protection faults on the SAV, a protection fault on the Y EAV alone, short and long lines; a line length changed from a chosen line on, with line numbers, F, V and active samples kept |
| SDRAM, one for each channel | `sdram_model.h` | tRCD, tRP, tRAS, tRC, tWR, tRFC, tMRD, CAS latency 3, refresh gap of at most 1054 clocks, power-up wait and init sequence, mode word 0x030, bank state, DQ contention |
| USB FIFO | `usb_fifo.h` | oe_n a clock before rd_n, usb_d_oe a clock before wr_n, one idle clock at each bus turnaround, no contention at any evaluation from time zero; counts refused writes and dropped reads |
| I2C target | `i2c_target.h` | register file of an SDI chip at address 0x2D (pointer byte, then data), both lines with the largest rise time of the mode, bus times at the input threshold against the I2C-bus limits and the divider's figures |
| Output decoder | `video_decoder.h` | raster, EAV and SAV with XYZ, line numbers, CRC on Y and C, blanking levels, reserved codes in active video |

Uninitialised SDRAM words read as a hash of their address, so history or pictures used before they are written show up as wrong output.

## Expected frames

The testbench feeds every sample it sends into its own `vpu_ref::Capture` and keeps the fields it returns, tagged with a capture epoch that advances on every capture reset the testbench causes. When the core controller pulses `job_start`, the testbench reads `job_mode`, `job_parity`, `job_hist_valid`, `job_f0_seq`, `job_f1_seq`, `job_f2_seq`, `job_buf_base` and `job_loss`, finds the newest field with each sequence number that had ended by then, and runs `vpu_ref::compose(vpu_ref::deinterlace(...))` on them. `probes.py` finds the scope of these signals in the generated header.

After an input loss the reference capture leaves the hold by the specification's first-field rule (Detection and release bands), never by the design's `cap_rst_n`. The testbench takes t_r as the first capture edge after the return and computes the band from its own clock periods and RETURN_CYCLES: earliest t_r + T_cap + (RETURN_CYCLES + 2) T_core, latest t_r + T_rel = t_r + 18 T_cap + (RETURN_CYCLES + 3) T_core. The reference leaves reset on the first capture edge at or after t_r + T_rel, the latest instant the specification allows, so a field that the design must take (its first active SAV more than one source line after t_r + T_rel) is taken by the reference too, and one that begins before the band is taken by neither. The field starts between the band's start and one line after its end are undecided. At 74.25 and 54 MHz with RETURN_CYCLES 256 the band is 4.79 to 5.04 us, and with the 96-clock CI line the undecided field starts lie 356 to 470 capture clocks after t_r.

The source keeps its raster running while its clock is stopped, so `capture_clock_back` knows where the next field starts. While a field would start in the undecided span it keeps the clock stopped one capture period longer, and it notes how many. `return_capture_clock` calls it and then runs the clocks for the later of (RETURN_CYCLES + 24) T_core + 20 T_cap and t_r + T_rel + T_cap, and every loss scenario and the link's `input return` go through it. On the silicon set at seeds 1 to 3 this moves two returns of the suite, by 22 or 23 clocks in `extreme_matte` and by 59 to 61 in `tally_loss_matte_i60`.

A second reference capture is released at the band's start and runs beside the first until both have taken their first field. Outside the undecided span the two must take the same field, and a difference fails the run. A directed case that returns inside the span passes a flag, and the first job after the return then picks the reference whose first field the design wrote whole to channel A. Every later field comes from that reference, so the frames must follow one choice throughout. A first field that is both or neither fails.

The design's own release is checked against the band. After a stop longer than the latest loss detection, t_s + (LOSS_CYCLES + 3) T_core, `cap_rst_n` must be low at the return and must rise inside the band. A build without the `cap_rst_n` probe fails that check rather than skipping it.

The reference capture's TRS, line and field error counts carry over a loss, because the design's error counters are kept through the loss hold. A capture SOFT_RESET clears them, as it clears the design's.

The settings come from the testbench's own copy of the core registers, kept from the writes it sends. It holds the DI_ registers, every keyer, blender, graphics, character and tally register, the layer RAMs behind their address and data registers, the sixteen colours, and both graphics planes as the host writes them to channel A (words never written hold the SDRAM model's power-up contents). A core reset returns the registers to their reset values and keeps the RAMs and planes. A write lands somewhere between its request and its reply, so a job that starts in that interval may or may not have taken it:

- A register taken at the job start gives the job one set of settings without the write and one with it. The frame may equal either.
- A RAM, colour or plane write acts at once. Every such write that can land while the job runs adds a variant of its frame, and the frame must be variant 0 up to some pair, variant 1 from there, and so on in raster order. The job counts as running until the last word of its frame is written to channel B.
- When two sets of DI_ registers would leave different history, the plane that the design wrote to channel A picks the one that the testbench keeps, and a plane that matches neither fails.

Scenarios that need one outcome send their writes just after a job starts, so that they land inside it and the next job is the first to take them.

Every output frame must equal the frame of one job, in job order. A repeat is the same job again, and a skipped job that finished is counted as dropped. A matte frame start takes the newest finished buffer unseen, so a job that finished more than 2 us before a matte frame started is neither dropped nor shown anew: its first live frame counts as repeated. The counts cannot tell two jobs with equal frames apart, so a case that compares them needs a picture that changes from field to field. The matte is accepted before the first job frame after an output reset, while the input is lost with `LOSS_MATTE` set, and while the held frame may be stale. Black words are accepted only as the formatter's underflow pattern (every word its own or black, never shifted), and only in the two frames after a memory reset or in the frames that the underflow case stalls. The design's counters are read at mid-frame and compared with these counts.

The matte windows are placed from the testbench's own records, never from the design's loss level, `cap_rst_n`, `core_rst_n` or presence toggle. The bench keeps every stop of the capture clock with `t_s` (its last edge before the stop) and `t_r` (its first edge after the return), and it models the presence divider. The divider counts from the third capture edge after `arst_n` rises, so it toggles on the 18th edge that reaches the design and on every 16th after, and it keeps its count through a stop. The last toggle before a stop and the first after a return are then known to the edge, and the loss level follows from them on an exact core clock:

| Event | Core clock |
|---|---|
| loss level set | the (LOSS_CYCLES + 3)th after the last toggle before the stop |
| not declared | when the first toggle after the return reaches `loss_detect` (its second core clock) before that |
| loss level cleared | the (RETURN_CYCLES + 3)th after the first toggle after the return |
| level after a core reset in a loss | cleared when the reset lands, set again on the LOSS_CYCLESth core clock after `core_rst_n` rises (LOSS_CYCLES + 3 when the stopped toggle is high), `core_rst_n` rising on the second core clock after the release lands |
| `stale` | one core clock after the first loss level that meets a core or memory reset not yet followed by a finished job |

Each instant lies inside the specification's detection and release bands, which are checked against the design rather than used as a tolerance. The phase is modelled in every build, the netlist included, because the model needs only the bench's own clocks. The model is held to `presence_toggle` on every capture edge where the build carries it, and it has matched on every run so far. The only spread left is that of a `SOFT_RESET` write, which lands somewhere between the host edge after the last byte of its request and the host edge that takes the first byte of its reply (six to seven host clocks). A core reset's instants therefore each have an earliest and a latest value.

The output takes each level through a two-flop synchronizer and decides a frame one output clock after its start, so a change at `t` is seen by a frame start that comes after `t`, and for certain by one that comes at least one output clock after it. That output clock is the only tolerance on the exact instants:

| Window | Matte |
|---|---|
| `LOSS_MATTE` set: from one output clock after the latest set of the level to its earliest clear | required |
| `LOSS_MATTE` set: from the earliest set to one output clock after the latest clear | accepted |
| stale after a core reset: from one output clock after the latest set of `stale` to the clearing job's last word, or the next core reset | required |
| stale after a core reset: from the earliest set of `stale` to 2 us after the clearing job's last word | accepted |
| stale after a memory reset: from the later of one output clock after `stale` and 1 us after the release, to the clearing job's last word | required |
| stale after a memory reset: from the later of the earliest set and the reset, to 2 us after the clearing job's last word | accepted |
| anywhere else, except after an output reset or where a scenario allows it | failed |

A memory reset sets `stale_reset` through the ring port's far reset at a time that the testbench does not model, hence its microsecond margins. The GRANT that clears `stale` is not timed to the clock either, so the far end of a stale window keeps its 2 us. The raster frame start is the decoder's line 1 less 3 output clocks.

Where the build carries them, the core's loss level (the input of the output's `lost_sync`) and LOSS_EVENTS are watched on every step. Each change of the level must fall on the modelled core clock and, for a detection or a release, inside the specification's band from `t_s` or `t_r`. LOSS_EVENTS must move by one exactly two core clocks after each set of the level, never at another time, and may only fall to 0 during a core reset.

A frame that must be the matte and is anything else fails, and a frame taken as the matte must equal the plain matte word for word. The reset matte equals the black pair of an underflow, so the loss cases with resets or `LOSS_MATTE` set a matte colour of their own.

A loss job is expected as `vpu_ref::compose(vpu_ref::deinterlace_loss(...))` and leaves the testbench's history and its flags as they were. The testbench fails any loss job that it cannot explain: one that starts while the input runs, with no job since the last core reset, with no write to a keyer, blender, graphics, window or tally register taken at job start sent since the previous job start, on another F0 than the previous job, or in a mode that the rules of loss jobs do not allow after the previous job's mode. After a full job the loss job must be a full job on the same fields, and it may be an intra job only when a field other than that job's F0 has ended since it started, because only a GRANT, which answers a field's DONE, can take F-1 or F-2 out of READY during a loss. A loss job must also show `job_hist_valid` as 0.

A job that starts after a memory reset must not take as F0, F-1 or F-2 a field that ended before the reset, because the reset frees every READY slot and the writer's open field is lost with it. Every scenario with a memory reset applies this check to every later job.

The history valid flags follow the specification's rules in the testbench. They are cleared by core and memory resets, input loss, a failed field (its DONE moves the ring epoch on), a good field whose format differs from the last good one, a bypass job, a full job in weave or intra only mode and a new capture epoch in F0, and a full job in adaptive or blend picture mode sets the flag of its parity. A full job in those two modes must show the flag as `job_hist_valid`, and one in the other two modes must show 0, unless a clearing event lies within 3 us of the job start.

## Cases

| Case | Scenario | What it shows |
|---|---|---|
| i60_normal | i60 | 1080i60 moving picture with capture drift and USB stalls, all frames and counters |
| host_packets | i60 | register and memory packets on both channels, bad opcode and bad address |
| refresh_and_timing | i60 | REFRESH_A against the model, largest refresh gap |
| r11_write_grant | i60 | no `$error` from the arbiter's write grant assertion |
| p30_normal, p30_frame_whole | p30 | bypass jobs, each frame equal to a whole source picture |
| static_detail_core40/54/74 | detail40/54/74 | no combing on static one-row detail at three core clocks |
| superwhite_input, extreme_matte | superwhite | 0x3FB and 0x000 input, mattes 0xFF00FF and 0x00FF00 |
| reset_X_midtraffic | reset_X | SOFT_RESET of capture, memory, core or output in mid-traffic, an access queued behind the release |
| soft_reset_capture_relock | reset_capture | first complete field after a capture reset, no input loss counted |
| reg_memory_clock_stop_in_access, reg_core_clock_stop_in_access, reg_output_clock_stop_in_access | reg_clock_stop | a read of SCRATCH with the domain clock stopped 1 to 6 of its clocks after the request rose, without a reset, then a read of STATUS (memory), CONTROL (core) or MATTE (output) sent at once and the clock back 2 us later, then SCRATCH again: each read returns its own register, and at least two stops fall inside the access |
| reg_timeout_X | reg_timeout | TIMEOUT to a domain in reset, and the write never takes effect |
| payload_register_request_withdrawn, payload_trace_arm_withdrawn | payload_withdraw | a core SCRATCH read and a core trace ARM, each with the core clock stopped one edge after the request rose: the read is answered TIMEOUT and the ARM withdrawn, each window ends by withdrawal, the core takes each stale request once its clock returns (one late take each), the next read returns SCRATCH, the unit is still IDLE and a new ARM is taken (see Payload windows) |
| SCENARIO_payload_windows | every run | no payload changed inside its window, windows checked for each kind and domain, none missing for a kind that the run's packets exercised (see Payload windows) |
| loss_midline/midfield_i60/p30 | loss_* | capture clock stop and return, first complete field in SDRAM in field periods |
| loss_return_before_band | same name | 1080i60 clock returned so that a field's first active SAV comes 355 capture clocks later, one clock before the release band: the field is missed (the first field lands more than 1.4 field periods after the return), FIELDS after the return equals the reference's count, LOSS_EVENTS + 1 |
| loss_return_after_span | same name | the same with the SAV 471 clocks after the return, one clock after the undecided span: the field is taken (it lands within 1.4 field periods) |
| loss_return_in_band | same name | four returns with the SAV one line after the middle of the band (461 clocks), from stops 0, 4, 8 and 12 capture clocks apart, so the divider's phase varies. Either first field is accepted if the frames follow it, and the case lists which the design took |
| mem_reset_burst_a/b | mem_burst_a/b | memory reset inside a burst on each channel, host access at release |
| trs_and_line_errors | trs | TRS protection faults, short and long lines, capture counters |
| trs_bad_eav_in_field | trs_bad_eav | P0 flipped on the Y EAV (0x270) that ends the third active line of field 1, the C EAV intact: TRS_ERRORS + 1, FIELD_ERRORS + 1, LINE_ERRORS unchanged, the field keeps its line count, and the later fields land in channel A and are shown |
| i50_normal, p25_normal, p25_frame_whole | i50, p25 | 1080i50 and 1080p25 (116-sample lines at CI size) to 1080p60: every frame against the model, the counters, INPUT_LINE family 2 and length 116, every output frame of 96 samples a line, and in 1080p25 each frame a whole source picture |
| out50_from_i60, out50_from_p30, out50_from_i50, out50_from_p25 | same names | OUTPUT_STANDARD set to 1 right after startup, before any job frame is shown, and STATUS bit 5 awaited: every later frame has 116-sample lines, every frame against the model, the counters and INPUT_LINE. FRAMES_DROPPED stays 0 where the jobs come further apart than a 1080p50 frame. From 1080i60 at 54 MHz the core takes every field, 16.8 us apart against 18.75 us frames at CI size, so that case requires drops and FRAMES_DROPPED equal to the testbench's count |
| out50_from_i60_core30 | same name | the same from 1080i60 with a 30 MHz core, so that a job outlasts a field and fields are left unprocessed as at full size: no frame dropped |
| input_change_vblank_i60_i50, input_change_vblank_p30_p25 | input_change_vblank_i, _p | the source's lines lengthened to the 50 Hz line at line 1 of a frame and shortened again in the blanking two frames (1080i) or four frames (1080p) later: no TRS, line or field error, every field whole in channel A, INPUT_LINE 0x20074 and then 0x10060, the counters against the reference |
| input_change_in_field_i60_i50, input_change_in_field_p30_p25 | input_change_in_field_i, _p | the 50 Hz line from field line 4 of the second field, or frame line 8, on: the reference and the design end that field in error (FIELD_ERRORS + 1) with one line error for each active line from the change to the field's end (4 and 8), no TRS error, the next field taken and every later one whole in channel A |
| loss_midline/midfield_i50/p25 | loss_* | the loss scenarios on 1080i50 and 1080p25, with the release band, the undecided span and the relock limits taken in 116-sample lines |
| loss_return_before_band_i50, loss_return_in_band_i50, loss_return_after_span_i50 | same names | the three placed returns on 1080i50, where the undecided span ends 490 capture clocks after the return instead of 470 |
| reset_X_midtraffic_50, soft_reset_capture_relock_50, reset_X_output_50_selected | reset_X_50 | the reset scenarios with 1080i50 in and 1080p50 out, selected first. Behind the release and the first access, INPUT_LINE reads 0 or 0x20074 after the capture reset and STATUS bit 5 reads 1 after the output reset. OUTPUT_STANDARD and STATUS bit 5 read 1 at the end, and every frame from the selection on has 116-sample lines |
| wrapper_equivalence_phase0/1, wrapper_equivalence_seedN_phase0/1 | i60 on both sets | output sample hash over 60 frames equal on both sets, for each divider phase at clock phase seeds 1 (no suffix) to 4, with no clock step in which two clocks rise together |
| wrapper_equivalence_i50, _p25, _out50_from_i60, _p30, _i50, _p25 | i50, p25 and the four out50_from_* scenarios on both sets | output sample hash over 10 frames equal on both sets, from the first line 1 after startup (1080p60) or after 1080p50 is in use, with no clock step in which two clocks rise together; seen failing with the silicon run of out50_from_i50 made with `+plant_decoder_fault` (hashes ed733036... and 63c469fa...) |
| serializer_from_vout_clk | i60 | a pin serializer phased from `vout_clk` sends pixel 0 first, and its sample stream decodes to the same frames |
| s1_core_reset_capture_whole | s1_core | core reset during a read burst on channel A in mid-field, every complete field whole in a slot of channel A, FW_DROPPED and OVERFLOWS unchanged |
| s1_output_reset_writer_whole | s1_output | output reset during a frame writer burst on channel B, fields and job frames whole, no job abandoned |
| s2_core_reset_in_read_burst_a | s2_burst_a | core reset inside a deinterlacer read burst, next jobs correct on the output and in channel B |
| s2_core_reset_in_write_burst_b | s2_burst_b | core reset inside a frame writer burst, the rest of the burst masked by DQM, next jobs correct |
| s4_write_to_stopped_capture, s4_traffic_after_return | s4_stopped_capture | TIMEOUT to capture under the loss hold, SCRATCH at its reset value afterwards, each later access answered for itself, BUS_STATUS and TIMEOUTS |
| capture_counters_through_loss | capture_counters | TRS faults in blanking and in a field and a short and a long line, counted as the reference capture counts them. The input is lost in mid-line for over a field and returns: TRS_ERRORS, LINE_ERRORS and FIELD_ERRORS read their counts from before the loss plus the reference's since the release, FIELDS, OVERFLOWS and SCRATCH are back at reset, one loss is counted, and a capture SOFT_RESET then clears the three counters |
| capture_write_short_stop | capture_write_short_stop | capture SCRATCH written with the capture clock stopped for 1 us at eight offsets from the rise of the request: each write answered OK and read back, no loss counted, each error counter up by at most one per stop (see Capture writes through a stopped clock) |
| capture_write_long_stop | capture_write_long_stop | the same offsets with a stop longer than REG_TIMEOUT: TIMEOUT, or OK where the acknowledge rose before the stop, one loss counted per stop, SCRATCH 0 after every return and the error counters kept |
| s5_history_after_loss, s5_stream_hash | s5_powerup | first full job after an input loss runs with history invalid and matches the reference model with history 0 |
| s5_powerup_equivalence | s5_powerup twice | output sample hash over 30 frames equal for two SDRAM power-up contents (`+sdram_seed=2`) |
| underflow_debt_mem_stall | underflow | three frames with an underflow at the start of their first active line, UNDERFLOWS equal to the black words decoded, every later line aligned, whole frames once the memory clock runs again |
| underflow_resync_long_stall | underflow_long | three frames whose fetch is held off by the memory clock from the last line before them to 8 clocks into active line 1, 2 or 3, so the backlog at the next line start exceeds the 16-word blanking: rows all black up to the first complete row and complete from there, a restart row inside the frame 6 or 7 lines ahead of the line on which it is fetched, the next frame equal to its job's frame, UNDERFLOWS equal to the black pairs, the decoder's raster checks on every line, later frames whole |
| underflow_old_words_at_frame_start | old_words | memory clock stopped from output line 3 of a frame to line 2 of the next, so words of the old frame are outstanding at the frame start. Every word of both frames is its own or black (noise pattern, so an old row in a new place matches no job), whole frames afterwards, UNDERFLOWS equal to the black words decoded |
| mem_reset_frees_ready_fields | ready_reset | fields left READY with jobs held off by CONTROL, none of them taken by a job after a memory reset |
| g1_layers_loaded_while_disabled | layers | palette, font, cells, colours and both planes loaded with every layer off and their gates closed, then every layer on, frames equal to the model on both wrapper sets |
| layers_all_on | layers | both keys, video alpha 230, graphics plane and character window together over a coloured matte |
| layer_matte_alone, layer_keyed_video_alone, layer_graphics_alone, layer_characters_alone | layers | each layer with the upper ones off |
| luma_key_soft_band, luma_key_hard_band, chroma_key_radius, both_keys_video_alpha_128 | keys | a still picture with luma and chroma at set distances from the keys, so kl and kc take 0, 1, values between and 255; the radius case is CKEY_RADIUS 400 and CKEY_GAIN 131 and the picture holds d2 of 400, 401, 890 and 898 |
| video_alpha_0, video_alpha_255_graphics_alpha_0, graphics_alpha_255, character_alpha_limits, character_alpha_swapped | keys | every alpha at 0 and at 255 |
| gfx_plane_switch_midjob | layer_timing | GFX_CONTROL answered during a job: that job keeps plane 0 to its last row, the next one takes plane 1, both whole in channel B |
| palette_write_midjob | layer_timing | a palette write during a job acts at once: the frame in channel B has the old entry above some pair and the new one from it, in at least two of three jobs |
| char_window_top_left, _right_edge, _bottom_edge, _bottom_right, _whole_picture, _no_columns | char_edges | windows at each picture edge and cut by it, the whole picture, and a window of no columns |
| di_mode_weave, di_mode_blend_picture, di_mode_intra, di_mode_adaptive_registers, di_mode_adaptive_reset_values | deint_modes | three frames of full jobs in each DI_MODE and with other DI_ registers, flags 0 after weave and intra only jobs |
| g3_intra_to_adaptive_history_invalid | deint_modes | after intra only, the first adaptive full job of each parity runs with history invalid and the next ones with it valid |
| history_format_change | deint_modes | one progressive frame captured with jobs held off clears both flags without a failed field, and the first full job after it takes history as invalid |
| gates_switch_every_job | gates | DI_MODE adaptive and weave in turn, keys, plane and window on and off in other rhythms, so every gate opens and closes from job to job |
| gate_equivalence, gate_equivalence_seedN | gates on both sets | output hash over 36 frames of the gate scenario equal on both sets at seeds 1 to 4, with no clock step in which two clocks rise together |
| trace_U_trigger_at_pre | trace | for each unit U (capture, memory, core, output), a trigger on a one-clock pulse (field start, refresh on A, `job_start`, frame start) lands at index PRE, the sample before lacks it |
| trace_U_mask_zero | trace | a zero mask triggers once PRE samples are in; the output unit's raster position steps by one clock a sample |
| trace_U_stop_before_trigger | trace | TRACE_READ of an armed unit answers NOT_STOPPED and the unit stays armed, STOP holds n samples at indices 2048 - n to 2047 |
| trace_U_domain_reset | trace | a SOFT_RESET of the unit's domain stops it with cause 2, a TRACE_READ queued behind the release reads the same record, and an ARM queued behind it is taken or dropped |
| r13_capture_trace_survives_loss | trace_loss | the capture unit triggers on a TRS error with PRE 2040, the clock is pulled 1 us later, and the record read under the loss hold and after the return holds the error at index PRE |
| capture_errors_kept_through_loss | trace_loss | after the return from that loss, TRS_ERRORS still counts the TRS error from before it and equals the testbench's count |
| trace_capture_clock_stop | trace_loss | the clock stops while the unit records after its trigger: cause 3, the field start at the reported trigger index, and after the return no sample above index 2 changed |
| trace_capture_short_stop, trace_capture_short_stop_triggered | trace_short_stop, trace_short_stop_core74 | a capture stop that the trace host declares but that ends before the earliest loss detection, at both core clocks: cause 3, no loss, the record held and its indices 3 to 2047 the probe words before the stop, and a new ARM records again (see Capture trace across a short clock stop) |
| trace_U_arm_at_reset_release | trace_reset_arm | for each unit, an ARM written with the domain in SOFT_RESET is dropped (value and record as before), and an ARM sent right behind the release packet, the first write the bridge can take after it (11 to 13 host clocks after the domain reset ends), is taken and gives a complete record |
| trace_capture_arm_first_clock_after_loss_hold | trace_reset_arm | ARMs placed on host clocks from four before to about six after the end of the loss hold: each is dropped or taken, one written on or after the first host clock after the hold ended must be taken, and one must land on that first clock |
| trace_U_status_sequence | trace_status | for each unit, eight rounds of an ARM to a complete record, an ARM and a STOP before the trigger, a STOP while TRIGGERED and a second ARM while TRIGGERED, with the status word sampled on every host clock under the synchronizer skew model; each round's states in order, and no value or transition outside the specification's status table |
| i2c_write_read_standard, i2c_write_read_fast | i2c | chip register written and read back with a repeated START at dividers 71 and 19, lines rising over 1000 ns and 300 ns, bus times against the limits and within 1.5 core clocks of the divider's figures, offset where a time ends or starts on a rising line |
| i2c_address_nack | i2c | no ACK from an absent chip, I2C_ERRORS + 1, bus free after the STOP |
| i2c_core_reset_midtransfer | i2c | a core reset while the chip sends a 0 releases both lines at once, the chip keeps SDA low, and an I2C_COMMAND queued behind the release recovers the bus (I2C_STATUS 0x46) |
| i2c_core_reset_in_read, i2c_core_reset_in_read_core74 | i2c_recovery, i2c_recovery_core74 | at the reset divider and a 54 or 74.25 MHz core, a core reset in the SCL high phase of the second bit of a read of 0xAA, where the chip holds a 0: the next START makes one STOP attempt that the chip sees as a STOP before the new START, I2C_STATUS 0x46, the address acknowledged, I2C_ERRORS unchanged, and a later register write works |
| port_a4_core_reset_midfetch, port_a4_memory_reset_midfetch | port_a4 | a core or memory reset landing in a graphics plane read, the graphics registers or a host read of the plane queued behind the release, then graphics frames again on the output and in channel B |
| usb_flag_phases | usb_flags | seven pairs of RXF# and TXE# stall patterns with periods of 2 to 13 clocks, each with a register write and read and a 24-word memory write and read, all data returned once and in order, and a write refused at the first byte of a burst and on a retry, a read dropped at the first RD# after OE# and a read taken on the clock after a dropped one |
| tally_F_registers | tally_i60, tally_p30 | TALLY_CONTROL resets to 0 and reads back bits 1:0 of each state, of all ones and of every bit but the state; 0x501 and 0x502 (reserved) and 0x503 to 0x506 (write-only) read OK with 0 at reset and after writes of all ones and of 0x00010001, and leave TALLY_CONTROL at preview |
| tally_F_layers_on | tally_i60, tally_p30 | every layer on and the border off |
| tally_F_program_reset_geometry, tally_F_preview, tally_F_both, tally_F_program, tally_F_half_bit_ignored, tally_F_colour_program, tally_F_colour_preview, tally_F_colour_both, tally_F_thickness, tally_F_off | tally_i60, tally_p30 | with every layer on, a tally change written just after a job start: each state on the reset thickness and on a thinner border, bit 4 (the half border the design leaves out) ignored, a new colour for each state, a border 2 pairs and 1 row thick, then off. Each shows on the output within 2 T_job + T_out + A (see Tally latency) |
| tally_F_reserved_writes | tally_i60, tally_p30 | six writes to the reserved 0x501 and 0x502 with the border lit on preview: four jobs later every frame still equals the model, which ignores them, TALLY_CONTROL reads as before and no loss job starts (a guard only, see Tally latency) |
| tally_thickness_F_sS_tT, tally_thickness_F_frames | tally_thickness_i60, tally_thickness_p30 | S in 0, 1, W/4 - 1, W/4, W/4 + 1 and 2047 with T 0, T in 1, H/2 - 1, H/2, H/2 + 1 and 2047 with S 0, and both together at 1, half - 1, half, half + 1 and 2047 (16 steps, W 64 and H 16 at CI size), the state switched between program and preview at each step. Every frame is checked against the model, and the first frame of each step is counted pair by pair against the specification's four bars. Each step within the latency bound, and 9 of the 16 fill the frame |
| tally_write_job_start_i60, tally_write_job_start_p30 | same names | TALLY_CONTROL held back in the USB FIFO and let go so that it lands on the clock of a job start, the time corrected after each try from the landing edge: the job on that clock shows the old state and the next one the new state. Every try that lands earlier or later is held to the same rule, and the core write probe must mark the job whose clock the write shares |
| tally_short_program, tally_short_preview, tally_short_off | tally_short | every layer on, TALLY_CONTROL written to program, preview and off, and at least two of the three frames after each first showing take the new state. No latency is timed, so the scenario runs on the netlist as well |
| tally_F_frames | tally_i60, tally_p30 | every frame of the changes above matched the model, at least 20 with the border lit |
| tally_gate_close_last_pair, tally_gate_close_last_pair_p30 | tally_gate_close, tally_gate_close_p30 | T1 in 1080i60 and in 1080p30: a lit job whose last pair is inside the whole-frame border, the state written off during the next job, and four frames after it without the border |
| tally_gate_equivalence, tally_gate_equivalence_p30 | tally_gate_close, tally_gate_close_p30 on both sets | output hash over 24 frames of each scenario equal on both sets, with no clock step in which two clocks rise together |
| tally_loss_1080i60, tally_loss_1080p30 | tally_loss_i60, tally_loss_p30 | T2: the border lit when the input is lost, no job while nothing is written, then off and preview written during the loss, each shown by one loss job within 2 T_job + T_out + A, JOBS counting it and LAST_JOB bit 8 set |
| tally_loss_1080i60_return, tally_loss_1080p30_return | tally_loss_i60, tally_loss_p30 | program written, and the capture clock back half way through that loss job: the loss job ends first and is shown, the first complete field within 2 field periods (3.9205 in 1080p30), the first job on it shown with the program border, one loss event, LAST_JOB bit 8 clear |
| tally_loss_bypass_adaptive | tally_loss_bypass_adaptive | 1080p30 with `DI_MODE` adaptive: the loss job of a progressive frame is a bypass on the last job's F0, LAST_JOB mode 0 with bit 8 set, JOBS + 1, and its frame equals the model's |
| tally_loss_again_i60, tally_loss_again_p30 | tally_loss_again_i60, tally_loss_again_p30 | the input lost again as the job on the first new field starts, with one field captured between the losses. Writes to the reserved 0x501 and 0x502 start no job (JOBS and LAST_JOB unchanged). A tally write then starts one loss job that repeats the last job: an intra job in 1080i60 and a bypass in 1080p30, on the same F0, LAST_JOB to match |
| tally_loss_core_reset_i60, tally_loss_core_reset_p30 | tally_loss_core_reset_i60, tally_loss_core_reset_p30 | core reset during the loss with the border lit: TALLY_CONTROL 0, core STATUS bits 0 and 4 once the loss is declared again, output STATUS bit 4, the plain matte from the next frame start, a later write starts no job, and the first job after the return takes it and ends the matte. Both bit 4 are clear afterwards, and the output counters match the testbench's |
| tally_loss_core_reset_hold_i60, tally_loss_core_reset_hold_p30 | same names | the core reset held twice for about two output frame periods during the loss with the border lit (the capture clock stopped with the presence toggle low in 1080i60 and high in 1080p30). The first release is placed so that a frame start falls one output clock before the earliest set of `stale`, and must repeat the held job's frame, and the second so that one falls one output clock after the latest set and the output clock of the synchronizer, and must be the plain matte. Every frame start during each hold and before its window repeats the held job's frame, every one after it is the plain matte until the first frame of a job after the return, the window opens within the specification's (LOSS_CYCLES + 6) T_core + 2 T_o of the release, and core STATUS bits 0 and 4 are set |
| tally_loss_core_reset_hold_matte_i60 | same name | the same with `LOSS_MATTE` set: the matte before the first reset, the held job's frame during each hold, and the window opened by the loss level, one core clock ahead of `stale` |
| loss_matte_edges_open_outside_close_inside_i60, loss_matte_edges_open_inside_close_outside_i60 | loss_matte_edges_i60 | `LOSS_MATTE` set. A short stop of about 1 us from a toggle shifts the presence divider so that a later toggle's loss level set puts a frame start one output clock before it (a live frame) or one output clock after it and the synchronizer's clock (the matte), the clock is stopped on that toggle, and it returns on the capture edge that puts a frame start one output clock before the clear (the matte) or after it (a live frame). The design's level must change on the modelled core clocks, and LOSS_EVENTS counts one for the short stop and the loss together |
| loss_short_stop_i60 | loss_matte_edges_i60 | the clock stopped on a toggle and returned on the last capture edge whose toggle reaches `loss_detect` before the quiet count runs out, 37 ns before the specification's earliest detection at seed 1: the level never moves and LOSS_EVENTS stays |
| tally_loss_memory_reset_i60, tally_loss_memory_reset_p30 | tally_loss_memory_reset_i60, tally_loss_memory_reset_p30 | memory reset 3 us into a loss job: JOBS_ABANDONED + 1, JOBS unchanged, the job's frame never complete, STATUS bit 4 on both and the matte, a later colour write starts no job, and the first job after the return takes both writes and ends the matte. UNDERFLOWS is unchanged across the reset |
| tally_loss_write_during_job_i60, tally_loss_write_during_job_p30 | tally_loss_write_during_job_i60, tally_loss_write_during_job_p30 | two writes answered while a loss job runs: that job's frame in channel B keeps its own settings, exactly one more loss job follows it with both writes, JOBS + 2 |
| tally_loss_matte_i60, tally_loss_matte_p30 | tally_loss_matte_i60, tally_loss_matte_p30 | `LOSS_MATTE` set and a tally write during the loss: one loss job, its frame in channel B, only the matte on the output, STATUS bit 4 clear, and the loss job's frame is the first live frame after the return, counted as repeated by FRAMES_REPEATED |
| tally_core_reset_midjob | tally_core_reset | core reset 4 us into a job with the border lit on both, TALLY_CONTROL 0 after it, three frames without the border, then lit again within the bound |
| release_frames | every run | each job frame that a run showed equals the frame that release 1.0 showed for the same job (see Release 1.0 frames) |
| standard_midframe_60_to_50, standard_midframe_50_to_60 | standard_switch | STANDARD written in mid-frame each way: the frame of the write whole in the old standard, every later frame in the new one, frames of 1152 and 1392 output clocks, STATUS bit 5 and STANDARD following, every frame a job's and the counters |
| standard_unused_codes | standard_switch | codes 3 at 1080p60 and 2 at 1080p50 (and each code at both): OK, STANDARD and STATUS bit 5 unchanged, three frames in the standard kept |
| standard_output_reset_keeps_50 | standard_output_reset | output SOFT_RESET in mid-frame at 1080p50, STATUS and STANDARD read queued behind the release: both show 1080p50, the first line and every frame after the release 1080p50 |
| standard_write_before_output_reset | standard_output_reset | 1080p60 answered at line 2 and the output reset at once, no frame start between: the first frame after the release 1080p60, STATUS and STANDARD at 0 in the first cycle after it |
| standard_write_in_output_reset | standard_output_reset | STANDARD written while the output is held in reset: TIMEOUT, and after the release the register, STATUS and the frames keep the old standard |
| standard_loss_matte_pending | standard_loss_matte | 1080p50 written in frame k with `LOSS_MATTE` set, capture clock stopped half the earliest detection before frame k ends: frame k + 1 is 1080p50 and live, the matte starts at the first frame start the decoder sees after the latest detection (frame k + 2), relock and counters |
| standard_tally_60_to_50, standard_tally_50_to_60 | standard_tally | STANDARD written just after a job start and a tally change right behind it, the latency counted in decoded frames across the change |
| standard_tally_50_phases | standard_tally | ten tally writes at 1080p50, each a tenth of a job period later after its job start than the one before, every one within the bound counted in frames |
| standard_memory_reset_pending | standard_memory_reset | 1080p50 written in mid-frame and a memory reset right behind it: the frame of the write 1080p60, every later one 1080p50, the frame reader restarts and job frames follow |
| full_1080i60, full_1080p30 | full, full_p30 | one second at full size with every layer on (keys, plane fetched on channel A, character window, border lit on program in 1080i60 and on preview in 1080p30), every output frame against the model, rate, underflows and overflows |
| full_1080i60_1080p50, full_1080p30_1080p50, full_1080i50_1080p60, full_1080i50_1080p50, full_1080p25_1080p60, full_1080p25_1080p50 | full_i60_p50, full_p30_p50, full_i50_p60, full_i50_p50, full_p25_p60, full_p25_p50 | the same for the other six pairings of input and output standard, one second of the input each, with 1080p50 selected before the first field lands (see 50 Hz pairings at full size) |
| full_loss_1080i50, full_loss_1080i50_after_first_line | full_loss_i50, full_loss_i50_first_line | full_loss in 1080i50 with the bands of the 2640-sample line, the second with the clock back 8 capture clocks after the SAV of a field 2's first active line and a relock above 1.9 field periods |
| i50_p50_smoke | i50_p50_smoke | CI size, 1080i50 into 1080p50 written before the first field: output STATUS bit 5, every frame after it in 116-sample lines and a job's frame, INPUT_LINE at 116 and family 2, the capture and output counters; run by the netlist smoke test and required by coverage |
| full_loss_1080i60 | full_loss | capture clock stopped in mid-field for two field periods at full size with the border lit, preview written 3.5 field periods into the loss and shown by a loss job within 2 T_job + T_out + A, no dropped output line, no line error, no underflow, and the relock time |
| full_starve_midline_short, full_starve_midline_backlog, full_starve_midframe_lines | full_starve_midframe | memory clock stopped at the READ of pair 512 of a row in mid-frame and back 40 or 400 clocks after that pair is due, or three rows later: the row that ran dry black from its first late pair, no restart after the short stall, a restart row inside the frame at L + 2 after the others, every row before it black or the job's own and every row from it whole, UNDERFLOWS equal to the black pairs |
| full_starve_frame_start_short, full_starve_frame_start_backlog, full_starve_frame_start_row_1 | full_starve_frame_start | the same with the memory clock stopped from output line 1125 to 40 or 300 clocks into row 0, or 8 clocks into row 1, of the next frame |
| full_starve_midframe_frames, full_starve_frame_start_frames | both | every other frame whole, every output line checked for TRS, line number and CRC, capture and output counters |

Each scenario fails its cases on any model or decoder error, and on any `$error` from the design. A failure outside every case, at power-up or between cases, fails the scenario as a case of its own (`SCENARIO_outside_cases`). A timed-out wait, a missing binary, a crash or a run without case lines is a failed case.

## Tally latency

A tally change counts as shown at the start of the first output frame whose job took every register of the change. Its latency runs from the core clock edge that writes the last register of the change, which the testbench takes from the core register bus behind its slave (`local_wr` and `local_addr` of `vpu_top`, made readable by `probes.vlt`). The bound is the specification's 2 T_job + T_out + A, plus the decoder's offset:

- A = 14 T_core + 4 T_o from the bench's own core and output logic clock periods, 0.313 us at 54 MHz and 74.25 MHz.
- T_job is the longest job-start spacing from two job starts before the write to the start after the job shown. A loss job counts with its own run time, because no job follows it while the input is lost, and a spacing that starts or ends on a loss job is left out. A figure taken before the write (the longest of the last six spacings of jobs on new fields) is a floor, so a write during an input loss is held to the rate from before the loss.
- T_out is the wait for the next frame start. The bound is met when the change is shown no later than the first frame that the decoder sees starting after 2 T_job + A (plus the decoder's offset), so a change of output standard inside the window counts in frames.
- The decoder dates a frame by the last clock of the line before line 1, and it receives that clock 3 output clocks (40.4 ns) after the raster's frame start (line 1, clock 0). The testbench reads the frame start of `output_unit` and fails a tally case if any frame it recorded arrives at another offset.

At CI size T_job is 17.5 to 18.1 us in 1080i60 and 31.0 us in 1080p30, T_out is 15.5 us, and the changes are shown after 29.6 to 47.8 us and 50.4 to 50.9 us against bounds of 50.9 to 52.1 us and 77.9 us. `make -C tb test` gives 808 passed and 0 failed with these cases (152 of them new across the two wrapper sets and three seeds), and `release_frames` still finds all 4,890 frames of release 1.0. With A at 0 and T_job scaled by 0.8, tally_i60_program_reset_geometry failed (45.6 us against 44.5 us).

We saw each new check fail once on a planted input: the decoder offset set to 0, a right bar one pair narrower in the count of tally_thickness_i60, a third TALLY_CONTROL bit expected, a model that takes 0x501 as the thickness (tally_i60_reserved_writes, 24 frames matching no job), the job on the write's clock expected to take the new state and the probe checked for another address (tally_write_job_start_i60 and _p30), a landing time never found, and a single try.

The two other checks of tally_p30_reserved_writes were seen to fail as well. A write of program to TALLY_CONTROL between the writes to 0x501 and 0x502 failed "TALLY_CONTROL reads 0x00000001", together with the frame check (7 frames, 7 with other tally settings). The input runs for the whole case, and a loss job needs it lost, so the check that no loss job starts can only guard there. It failed ("job 72 is a loss job") only when the capture clock was stopped and TALLY_CONTROL written inside the case. Reserved writes during a loss are checked in tally_loss_again_i60 and _p30, which count JOBS and LAST_JOB across them.

In 1080p30 the gate case shows the lit border after 50.9 us and the state off after 46.2 us against a bound of 77.9 us, and each job is shown for about two output frames. The case adds five results (FPGA, silicon at seeds 1 to 3 and the equivalence), and `make -C tb test` gives 857 passed and 0 failed with it. A bench copy of the registers kept at program after the off write failed tally_gate_close_last_pair_p30 (38 frames matching no job), and a hash file with one bit changed failed tally_gate_equivalence_p30. The two T1 faults in the design are listed under Checking the checks.

## Output standard

The bench keeps the value it writes to STANDARD, with the last byte of each write's request and the first byte of its reply. Codes 2 and 3, and a write that is refused, store nothing, and only power-on returns the value to 1080p60. Every decoded frame must have the line length of a value that the register held: a frame that starts before a write's request keeps the old one, a frame that starts two output clocks after its reply has the new one, a frame in between may have either, and once a frame has shown a write no later frame goes back. The first frame after an output reset starts at the release, while the decoder is still locking inside its line 1, so that line is held to the same rule. A write while the output is held in reset is refused with TIMEOUT, like every access to a domain in reset, so a write is pending at a release only when its reply came before the reset was asserted.

`frame_period_out_ps` follows the line length that the decoder last saw. `frame_start_from` takes it for the frame in progress once its line 1 has ended and the register's standard for every later frame, so the placed cases put their frame starts right at either standard. Every wait of a number of frames uses the 1080p50 period.

Windows that the specification gives in output frames are counted in the frames that the decoder sees:

- The tally bound ends at the first frame start after 2 T_job + A (see Tally latency).
- The matte allowed after the return in extreme_matte covers the next three decoded frames.
- In underflow_long every frame after the first one that starts after the last restart must be whole.
- In standard_loss_matte_pending the first matte frame must start no later than the first decoded frame start after the latest detection, which is frame k + 2 at 19.90 us after the stop. A window restated at 1080p60 (detection bound plus one 1080p60 period) would end 17.99 us after the stop.

With the register at 1080p60 every earlier case keeps its frames, and `make -C tb test` gives 1,316 results with 64 new, of which 12 fail, the error-count cases that already failed on the interface commit. The top-level testbench holds no register sweep, so STANDARD is swept only by the host tool's link cases, which skip registers that act.

The output unit bench builds both rasters with H_TOTAL_50 (116 and 1560). It checks every line against the standard taken at its frame's start, every frame length in clocks, STATUS bit 5 on every clock, and the restart lead of each resynchronization (7 and 6 lines on the narrow raster, 2 and 2 on the wide one). Its standard phases write the register in the clock of a frame start, one clock after it and in mid-frame, stall the port over two lines at 1080p50, reset the output at 1080p50, write 1080p60 inside a reset and end with a power-on reset.

`tb/standard_plants.sh` (also run by `make plants`) builds planted copies under `build/standard_plants/`, checks that each `sed` edit changed its file, and runs the five standard scenarios on each FPGA build and the output unit bench on each formatter copy. It exits 0 when every plant fails a case, 1 when one passes them all, and 2 when a plant cannot be made, built or run, and takes about 8 minutes with `JOBS=4`:

| Plant | Cases or phases that failed |
|---|---|
| formatter takes the register at every line start | every standard scenario (`line of 116 samples in a frame of 96`, STATUS bit 5 changed inside the frame of the write), the unit's phases that write a clock after a frame start and in mid-frame |
| formatter reset to 1080p60 by the output reset, taking the register on the last clock of a frame | standard_output_reset_keeps_50 (`the first line after the output reset has 96-sample lines, the register held 1080p50`), every unit standard phase but the stall |
| STANDARD cleared by the output soft reset | standard_output_reset_keeps_50, standard_write_before_output_reset |
| codes 2 and 3 stored as their bit 0 | standard_unused_codes (`code 2 written, STANDARD reads 0x00000000`), standard_midframe_50_to_60 |
| STATUS bit 5 taken from the register | standard_midframe_60_to_50 and every case that writes in mid-frame |
| restart lead of 1080p60 at both standards | the unit's stall phase at 1080p50 (7 lines ahead, expected 6) |
| power-on keeps the standard in use | the unit's power-on phase |
| 1080p50 line two clocks long | every unit standard phase (line and frame length) |
| windows restated at 1080p60 (`+plant_time_windows`) | standard_loss_matte_pending (the matte began after the first frame start past the detection bound) |

The tally cases pass with the time-restated bound, because in each of them the frame that shows the change starts less than one 1080p60 period after 2 T_job + A. Only the loss case places its event so that the restatement fails a correct design.

The windows rewritten in frames were seen to fail on a bench copy. With the tally bound ending at the first frame start after 1.6 T_job and no A, tally_i60_preview failed (47.75 us against 32.24 us) and so did standard_tally. Counting the black pairs of underflow_long from the first frame after the first stall's restart instead of the last failed underflow_resync_long_stall. The matte allowance of extreme_matte is a permission, and with no frame allowed the case still passed at seed 1, so no frame after the return needed it in that run.

## Loss-job checks

Each check of the `tally_loss_*` cases and of the matte windows was seen to fail on a bad input, planted for one run and then removed:

| Bad input | Checks that failed |
|---|---|
| register reads altered in the testbench (JOBS rising with every read, LAST_JOB bits 6 and 8 flipped, STATUS bit 4 of both domains and core bit 0 flipped, TALLY_CONTROL bit 0 flipped) | every JOBS, LAST_JOB, STATUS and TALLY_CONTROL check, JOBS and LAST_JOB unchanged after the reserved writes |
| the loss job's mode changed as the probe is read (full to intra, intra to bypass, bypass to intra) | the mode checks, the frames, the channel B buffers, and the testbench's intra-after-full rule |
| the loss job's F0 one higher | the F0 check of the bypass case |
| an interlaced source in the bypass case, a second tally write in the bypass, again, write-during and `LOSS_MATTE` cases | the bypass checks, the counts of loss jobs and JOBS, the first live frame after the return |
| 0x500 written in place of 0x501, a second field before the second loss | the reserved write check, the count of fields between the losses |
| no core or memory reset, a memory reset after the loss job had ended, writes after the loss job had ended, a write after the return | the TALLY_CONTROL, STATUS, matte, abandoned job, running job, whole-frame and later-write checks, the writes kept for the first new job |
| `LOSS_MATTE` cleared in the design but kept in the testbench, and the reverse | the LOSS_MATTE required window, the count of matte and live frames, and the accepted window (frames shown as matte) |
| a stale reset that never happened given to the testbench in `tally_loss_i60` | the stale required window |
| the window after a core reset set to 0 clocks in the testbench | the core reset required window, and the window, first-matte and frame checks of `tally_loss_core_reset_hold_i60` and `_p30` |
| the same window one frame period longer | the accepted window (frames shown as matte), and the bound check of the hold cases |
| the matte required during the hold in the hold cases | their frame-by-frame check |
| the stale accepted window removed | the matte frames after the core reset |
| a wrong matte colour in the testbench | the required window and the underflow check (the reset matte is the black pair) |
| `+plant_decoder_fault` | the frame checks of the reset and `LOSS_MATTE` cases |

With `tally_short` and the two hold cases, `make -C tb test` gives 877 passed and 0 failed.

The window cases were seen to fail with `tb/loss_plants.sh`, which makes three planted copies under `build/loss_plants/`, checks that each `sed` edit changed its file, builds each copy on the FPGA set and runs `loss_matte_edges_i60` and the two 1080i60 hold scenarios. It exits 0 when every plant fails a case, 1 when one passes them all, and 2 when a plant cannot be made, built or run. It takes about 1.5 minutes with `JOBS=4`. With these cases and the second hold in each hold case, `make -C tb test` gives 893 passed and 0 failed (16 new results across the two wrapper sets and three seeds), in 40 s once both builds are made.

| Plant | Cases that failed | First window failure |
|---|---|---|
| `loss_detect.sv` declares the loss 3 core clocks late (`QUIET_LOSS` of LOSS_CYCLES + 3) | both edge cases and both hold cases | `output frame 16 (line 1 at 264.216 us) is not the plain matte, which LOSS_MATTE requires`, `the frame start after the set shows kind 1` |
| the same 3 core clocks early | both edge cases, `loss_short_stop_i60` and both hold cases | `output frame 7 shows the matte`, `the frame start placed one output clock before the window shows 2` |
| `output_path.sv` takes the loss level for LOSS_MATTE from the frame before | both edge cases and the hold case with `LOSS_MATTE` | `output frame 8 (line 1 at 140.095 us) is not the plain matte, which LOSS_MATTE requires` |

In the two detector plants the level check fails first (`loss level set at 124.5949 us, where the testbench has no loss declared`), and the window checks fail besides it. The planted copy of the output keeps the design's level on its clock, so only the windows catch it.

`loss_short_stop_i60` returns on the last capture edge that the model leaves undeclared, 37 ns before the specification's earliest detection. A build copy of the testbench that returned one capture edge later, still 24 ns before that instant, saw the design declare the loss (`LOSS_EVENTS 2 to 3`). The toggle after the return needs two core clocks to reach `loss_detect`, which the specification's sentence that a stop shorter than the earliest detection is never declared leaves out, so the case holds the design to the model and not to that sentence.

The counter rule for matte frames failed the `LOSS_MATTE` cases on FRAMES_SHOWN and FRAMES_REPEATED when it was left out, and the old rule that every skipped job is dropped failed the core reset case on FRAMES_DROPPED.

A few expected values were inverted instead, where the design cannot be made to misbehave from the testbench: the mode of the first job after a return, the settings of the first loss job in the write-during case, the order of the second loss job, and the job of the first frame after the first new job.

### Underflow at a memory reset

`tally_loss_memory_reset_i60` and `tally_loss_memory_reset_p30` first failed. The memory reset landed 3.7 us into a loss job, on output line 18 of a live frame, and UNDERFLOWS went from 0 to 1. The port bridge registered its `port_open` a clock behind the FIFO that closed, so for one clock the read FIFO was empty while the port still read open, and the formatter counted the missing word as late. The frame reader's port bridge now drops `port_open` on the clock that a FIFO closes, and both cases pass on both wrapper sets. The first form of the fix did this on every port and took the memory clock of seed 1 to 134.93 MHz through the field writer's port, so the other ports keep the registered state. The earlier memory-reset cases passed with the old bridge.

## Release 1.0 frames

Every run writes, with `+frames=FILE`, each job frame at its first showing as its job index, F0 sequence number, mode and frame hash. `tests/cases/release_frames.txt` holds these lists for the 187 runs of the suite on 6832dee, the release 1.0 design and model with this testbench, written by `tests/cases/release_frames.py`. The `release_frames` case matches jobs by index, F0 and mode, so a run whose timing moves by a few clocks still compares. Every job found in both must show the same frame, and nine in ten of the reference's jobs must be found. With the tally border, the loss jobs and the new model in, all 4,890 frames are found and equal. A copy of the list with one hash changed failed the case, and so did a missing list.

## Power-up

Verilator starts every flop at a random value and sees no edge on a reset that is already low at its first evaluation. The testbench used to evaluate the design first at the first clock edge, with clock pins left at random levels, so the host domain took its reset only at the first real rising edge of `host_clk`. At seeds 2 and 3 the random state drove `usb_oe_n` low and `usb_d_oe` high until then, and both sides drove the USB data pins for up to 21 ns. The RTL is not at fault: both enables are reset asynchronously from the host reset synchronizer, which arst_n clears at once.

The USB model now counts a drive fight after every evaluation from time zero, and the testbench evaluates the design once at time zero with arst_n low and the clock pins low. The builds use `--x-initial-edge`, so that evaluation gives every asynchronous reset the falling edge that a four-state simulator sees. Both wrapper sets then hold both enables off from time zero at every seed. With the old power-up the p30 scenario fails at seeds 2 and 3 with `p30_outside_cases  5 failures outside every case, first: 0.005 us: USB: both sides drive the data pins`.

## Wrapper equivalence

Both sets must give the same output from the same clock edges. Two things in the simulation would otherwise make their edges differ.

- Verilator takes a clock that is already high at the first evaluation as no edge. The testbench once left the first evaluation to the first clock edge, so when the 148.5 MHz clock rose first the silicon divider missed that edge while the testbench's aligned clock counted it. The two sets then ran their output one fast period (6.7 ns) apart, and `+div_phase=0` on silicon matched the FPGA only at seeds where another clock rose first. The bench now evaluates the model once with every clock low, and `+div_phase` sets the aligned clock's starting level too, so the FPGA runs each divider phase as well.
- The silicon divider's clock rises in the update region of the fast edge, after every flop clocked at that instant has changed, while the FPGA's aligned clock rises with the fast clock. A domain whose edge falls in exactly the same step as an output edge is therefore sampled after its update in one set and before it in the other, the simulation's form of metastability. The bench counts the steps in which two clocks rise, writes the count after the hash, and an equivalence case fails unless both runs counted none. The capture clock drifts, so a seed can pick up such a step (seed 5 has one in i60).

The cases were seen to fail on two bad inputs, each in a copy of the tree with `run_cases.py --only i60`. An FPGA reset synchronizer of three stages failed `wrapper_equivalence_phase0` and both seed 4 cases on their hashes. The fast clock given the 777 ps offset of the memory clock made 11,779 steps with two rising clocks at seed 1, and both seed 1 cases failed although their hashes agreed.

With the clocks aligned, a head register on every RAM FIFO, which had changed the repeat and drop pattern between the sets at seed 4, gives equal hashes on both sets at seeds 1 to 6 in both phases. Before the change, frame 19 of that run started at 310.766 us on the FPGA and at 310.759 us on silicon, and the DONE of job 17 arrived in between, so one set showed job 17 and the other job 16.

## Checking the checks

`planted_decoder_fault_caught` runs the p30 scenario with `+plant_decoder_fault`, which flips one luma bit of one active sample in frame 8 before the decoder sees it. The case passes only if that run fails with a CRC error on Y and a frame that matches no job. The report of such a run reads

```
FAIL 145.273 us: output line 8: CRC on Y
FAIL 155.617 us: output frame 8 (line 1 at 140.102 us) matches no job in order; closest job 3 (last shown 2)
     differs in 1 words, first row 3 word 0: got 1806c1a19c want 1906c1a19c
```

The two RTL faults below were planted in copies of the tree with `flow/plant_faults.py apply` (rows 1 and 2 of `tests/mutations/table.tsv`) and the whole of `make test` was run on each. Before these two cases were added, both copies passed all 159 cases.

| Fault | Clean tree | Faulty tree |
|---|---|---|
| `output_formatter.sv`, debt register reset inverted, so the debt stays 0 | 167 passed | 163 passed, 4 failed: `underflow_debt_mem_stall` on every run |
| `core_ctrl.sv`, the far reset of the ring frees every slot except the READY ones | 167 passed | 163 passed, 4 failed: `mem_reset_frees_ready_fields` on every run |

The first failure of each reads

```
output frame 6 (line 1 at 109.064 us) matches no job in order; closest job 6 (last shown 3) differs in 463 words,
    first row 0 word 0: got 1020010200 want 3220034200
job 6 mode 2 parity 0 hist 0 seq 8 8 8 buffer 0x000200: F0 is seq 8, which ended at 147.436 us,
    before the memory reset at 153.736 us
```

With the debt stuck at 0 the words owed stay in the FIFO, so the line after an underflow and every later frame are shifted.

The debt register has since been replaced. Row 1 now lands on the formatter's count of old-frame words (`stale`), which only a frame start with words still outstanding exercises, and `make -C tb test` passed all 466 cases on a copy of ac0fd28 with that fault. The `old_words` scenario was added for it, and on the faulty copy its case fails with four frames that match no job.

The faults below were planted by hand in the tree, one at a time, and the scenarios named were run on the build before the tree was restored.

| Fault | Cases that failed |
|---|---|
| FPGA `vpu_clk_gate`, enable output registered (design review G2) | `gates_switch_every_job` on the FPGA set at seeds 1 to 3 (jobs stall), `gate_equivalence` at seeds 1 to 3 on their hashes |
| `gfx_layer.sv`, even palette RAM written on the gated clock (design review G1) | `g1_layers_loaded_while_disabled`, `layers_all_on` and three of the four `layer_*_alone` cases on the silicon set only; the FPGA set passed |
| `vpu_top.sv`, trace control reset by its domain's reset (design review R13) | `r13_capture_trace_survives_loss` (TRACE_READ answered NOT_STOPPED), `trace_capture_clock_stop`, all four `trace_U_domain_reset` (IDLE after the reset) |
| `vpu_top.sv`, capture error counters reset by `cap_rst_n`, so the loss hold clears them | `capture_errors_kept_through_loss` (`TRS_ERRORS 0 after the return, counted 1`) |
| `bench.h`, the reference TRS error count restarted at every capture reset | `capture_errors_kept_through_loss` (`the reference counted no TRS error before the loss`) |
| `i2c_master.sv`, every quarter 8 clocks short | `i2c_write_read_standard` (tLOW 4703.7 ns, expected 5000.0), `i2c_write_read_fast` (tLOW 1037.0 ns against the 1300 ns limit) |
| `gfx_layer.sv`, outstanding plane reads kept at a far reset | `port_a4_memory_reset_midfetch` (no job after the release) |
| `core_ctrl.sv`, full jobs in weave or intra only mode keep the history flags (design review G3) | `di_mode_weave`, `di_mode_intra`, `g3_intra_to_adaptive_history_invalid` (history valid 1 1 1 1), and the flag check in two more |
| `core_ctrl.sv`, no flag clear on a change of format | `history_format_change` (flags 3 after the progressive frame) |
| `keyer_blender.sv`, the border mix trusts the generator's flag alone (design review T1) | `tally_gate_close_last_pair` and `_p30` on both sets, the state off never shown |
| `compositor.sv`, the mix stage given the tally gate's enable output as the state (design review T1) | `tally_gate_close_last_pair` and `_p30` on the silicon set only, so the two sets' hashes differ in both formats (`9f365fbe` against `bb20d582` in 1080i60, `a6fc28d7` against `ba92c710` in 1080p30) |

The serializer check is shown to work with `+serial_own_divider`, which makes the serializer run its own toggle instead of following `vout_clk`. With the silicon set and `+div_phase=0` that run fails with "no 3FF 000 000 on Y", while `+div_phase=1` happens to line up and passes.

### Release of the reference capture

`tb/release_plants.sh` plants two faults in copies of `loss_detect.sv` under `build/release_plants/`, builds both sets from file lists that name the copy, and runs the five loss scenarios (`loss_midline_i60`, `loss_midfield_p30` and the three `loss_return_*`, the silicon set at seeds 1 and 2). It fails when an edit no longer matches the RTL, when a copy does not build, or when a run of the fault's own case passes or fails only on the check of `cap_rst_n` against the band. A release more than a line plus the band's width early is the smallest that the frames can show, because a field that begins before the band is taken only if the hold ends before the blanking TRS one line ahead of it. The early fault is therefore two CI lines (140 core clocks) early and the late one a line (70 core clocks) late. On c1f2353 the script gave:

| Fault | Runs failed | Own case, first failure other than the band check |
|---|---|---|
| `RUN_DONE` at RETURN_CYCLES - 140 | 15 of 15, every one on "capture left the loss hold 2.41 us (or 2.42 us) after the return, outside the band of 4.791 to 5.039 us" | `loss_return_before_band`: output frame 10 matches no job in order (113 words differ), then `F0 is no field the testbench sent` |
| `RUN_DONE` at RETURN_CYCLES + 70 | 15 of 15, every one on "capture still in the loss hold 5.051 us after the return" | `loss_return_after_span`: `job 6 mode 2 parity 1 ... job parity differs from F0's`, then frames that match no job |

With the late copy `loss_return_in_band` fails only on the band check and reports the field in the span missed at all four stops, which the rule allows. The script ran in 1 min 29 s with JOBS=4.

The testbench's side was seen to fail on planted edits of the tree, one at a time and each built on the FPGA set:

| Planted | Run | Failed with |
|---|---|---|
| `loss_return_in_band` returns without its in-span flag | `loss_return_in_band` | "the references released at the start and the end of the release band took different first fields, with no field starting in the undecided span" at each return |
| the reference other than the design's first field kept | `loss_return_in_band` | `job 6 mode 2 parity 1 ... job parity differs from F0's`, then output frames that match no job |
| `probe_has_cap_rst_n()` taken as false | `loss_midline_i60` | "no cap_rst_n probe to check the end of the loss hold against its band" |
| `core_ctrl.sv` with `cap_hold` tied low | `loss_midline_i60` | "capture not held in reset at a return after a stop longer than loss detection", then `F0 is no field the testbench sent` |

### Payload windows

The payload window check was seen to fail on the planted inputs of `tb/payload_plant.sh`, which copies the tree into the build folder, makes one checked sed edit, builds the FPGA set and runs one scenario with the check on and again with it off. Every row was caught on the FPGA set (about 3 minutes with `JOBS=4`):

| Row | Planted | Scenario | Payload case | Cases failing with the check off |
|---|---|---|---|---|
| acknowledge_early | `vpu_reg_slave.sv` raises `ack` on the STROBE edge, one clock before SAMPLE writes `ack_payload` | i60 | `capture acknowledge (vpu_reg_slave ack_payload) changed on the capture edge at 731.058 us, in the window launched on the capture edge at 731.044 us` | 0 |
| request_rewritten | `host_top.sv` flips bit 0 of the request payload on the first clock of P_REG_WAIT, before the slave takes it | i60 | `capture request (host_top payload) changed on the host edge at 730.370 us, in the window launched on the host edge at 730.353 us` | 1 |
| trace_settings_reloaded | `trace_host.sv` loads the settings on every clock in flight, so the command drops to none after the launch | trace | `capture trace request (trace_request payload) changed on the host edge at 50.470 us` | 15 |
| trace_record_counting | `trace_recorder.sv` counts n on while stopped | trace | `capture trace record (recorder record) changed on the capture edge at 132.944 us` | 0 |
| write_reply_long | `host_top.sv` sends six bytes for a register write reply | i60 | `pins: reply byte 0x00 with no request outstanding` | 2 |
| probes_dropped | `probes.vlt` without the trace host's `withdraw`, `take_stopped`, `take_clock` and `arm_shown` | i60 | `build lacks the payload probes: host.withdraw` | 0 |
| silent_monitor | unchanged tree with `+payload_check=silent`, which opens no window | i60 | `capture request exercised but never checked`, and the same for every kind the packets show | |

The acknowledge and record faults pass every other check of their scenario. With the record counting on, `trace_capture_stop_before_trigger` reads 578 samples held where the clean tree reads 529, and passes, because the case does not bound n.

The payload_withdraw checks were each seen to fail once on a build copy: the withdrawal count and the late take on `+payload_check=silent` ("0 core request windows withdrawn, expected 1"), the IDLE check on a `trace_request.sv` that keeps the command when it withdraws ("TRACE_STATUS state 1 after the return, expected IDLE"), and in a bench copy the ARM after the return written as 0 ("an ARM after the return left the unit IDLE"), the register read stopped 1 us after the request ("read with the core clock stopped answered 0"), SCRATCH expected one higher, the request checked 0.5 us into the stop ("request still raised 3 us into the stop"), and the ARM sent to an empty offset ("ARM not answered OK").

## Trace status and synchronizer skew

A Verilator model moves every bit of a synchronizer on the same edge, so a multi-bit crossing never shows the skew between its bits that a board can. The trace_status scenario therefore turns on a skew model for the synchronizers of each trace unit's host side. `probes.vlt` makes the input of every `vpu_sync` and the host's `status_word` readable, and `probes.py` finds the first stage and input of each host-side synchronizer of the four units. After every evaluation the bench notes each input bit that changed and draws a delay for it alone, below the shorter of the probed and host clock periods, which is the bound the crossing check puts on delay and skew. A host edge that comes before that delay is up gets the bit's old value in the first stage. Bits that changed on one probed edge can therefore reach the host on different host edges, but never out of the order in which they changed, since a later change comes at least one probed period later.

`StatusMonitor` samples `status_word` of every unit on every host clock. It fails on a value of bits 2:0 other than 0, 1, 6, 3 and 7, on record bits outside STOPPED or in a reserved field, on any change while STOPPED, and on a transition missing from the specification's table. ARMED may only be entered between an ARM write and its reply, and a return from ARMED to the value before the ARM only where the case allows the ARM to be dropped. Each TRACE_STATUS read over the bus must equal a value the probe showed between the request and the reply. A build without the probes (the netlist run) fails the cases instead of skipping them.

On the RTL of dbc3d8e the levels cross as separate bits. In `make test` on 04fa322 the four cases failed on both wrapper sets and at seeds 2 and 3, except the memory unit at seed 3 (11 of 12 silicon runs, 4 of 4 FPGA runs), each time with a unit passing through IDLE between TRIGGERED or ARMED and STOPPED, for example

```
FAIL 539.086 us: trace unit capture status: bits 2:0 read 4
FAIL 539.086 us: trace unit capture status: TRIGGERED cause 0 triggered 1 index 0 held 0 then IDLE cause 0 triggered 1 index 0 held 0
FAIL 539.570 us: trace_capture_status_sequence: states STOPPED ARMED TRIGGERED ARMED TRIGGERED IDLE STOPPED, expected STOPPED ARMED TRIGGERED ARMED TRIGGERED STOPPED
```

In a build copy of 04fa322 without the skew model the cases showed no status error at seeds 1 to 3, because the simulated levels then always move together (they failed only on the check that the model held back a bit). With the Gray-coded trace state (4c87e1f) the four cases pass at seeds 1 to 3, with about 2,800 to 6,400 synchronizer bits held back per unit. `probes.py` then finds `u_code_sync` and `u_heartbeat_sync` on the host side.

## Trace ARM at a reset release

A host write reaches the trace control only through the packet bridge, which takes the bytes of one packet after another, so an ARM sent right behind the `SOFT_RESET` release lands 11 to 13 host clocks after the domain reset ends. The loss hold of capture ends at a time no packet sets, so the capture case can place its ARM on any host clock. It measures the time from the first presence toggle after the clock returns to the end of the hold, and the host clocks from letting through the last byte of an ARM to ARMED, and then lets the byte through at eleven offsets around the end of the hold. The end of a reset is the first host clock at which `cap_rst_n` (or the domain's reset) reads high, and the write is one host clock before ARMED shows. An ARM written before that clock may be dropped or taken, because the unit decides on its own synchronized copy of the reset. An ARM written on it or later must be taken, since the specification drops an ARM only while the domain is in reset. On dbc3d8e every ARM written on or after the first clock was taken at seeds 1 to 5. The check was seen to fail on a build copy of 041a92e whose recorder takes the domain flag through six stages instead of two (`vpu_sync #(.STAGES(6)) u_domain_sync`). At seeds 1 to 3 the loss-hold case failed, first with `ARM written 1 host clocks after the hold ended dropped`, and ARMs up to 3 host clocks after the end were dropped. The four release cases still passed, since their ARM lands 11 to 13 host clocks after the release. With the Gray-coded trace state (4c87e1f) the five cases pass at seeds 1 to 3.

## Capture trace across a short clock stop

The trace host declares a unit's clock stopped after 64 host clocks without a heartbeat edge, about a microsecond into a capture stop, while the core declares an input loss only after LOSS_CYCLES core clocks. A capture stop between the two brings no loss hold and so no domain reset. The host's clock-stop flag is then all that stops the unit when its clock returns, and the ring must still hold the record that the host took at the declaration. The `trace_short_stop` scenario (core at 54 MHz) and `trace_short_stop_core74` (core at 74.25 MHz) arm the capture unit in running 1080i60, stop the capture clock inside that window and read the whole record back after the return.

The window follows from the build's clock periods and LOSS_CYCLES. The last heartbeat edge comes at or before t_s and takes up to three host clocks to reach the quiet count, so with one host clock for the phase the stop is declared within 68 host clocks. A stop shorter than (LOSS_CYCLES - 1) T_core - 30 T_cap is never declared a loss (specification, Detection and release bands). The case stops the clock for the middle of the window less half a capture period, so that t_r - t_s lands in the middle, and it checks on the status probe that the host showed STOPPED before t_r. At 74.25 MHz the window is 173 ns wide, and the stop lies about five host clocks from either end.

| Core clock | Declared within | No loss below | t_r - t_s | STOPPED shown after t_s, seeds 1 to 5 |
|---|---|---|---|---|
| 54 MHz | 1.133 us | 1.948 us | 1.535 us (1.549 us at seed 5) | 0.950 to 1.013 us |
| 74.25 MHz | 1.133 us | 1.306 us | 1.226 us | 1.010 to 1.125 us |

The bench keeps the word that it drives on `vin_data` and the modelled presence toggle for every capture edge that reaches the design (`driven_keep` in `bench.h`). A sample written on edge e shows its signals as edge e - 2 took them, which is the word driven after edge e - 3. Index i of a record whose newest sample was written on edge E must therefore show in bits 71:52 the word driven after edge E - (2047 - i) - 3, in bit 8 the presence toggle of that edge, and 0 in bits 3:0. On 49e4d96 a 3 us stop with a loss hold leaves a record with exactly this alignment, so the offset does not come from the unit under test.

| Case | What it shows |
|---|---|
| trace_capture_short_stop | an ARM that never triggers, 2048 samples and a stop in the middle of an active line: STOPPED with cause 3 and 2048 held, the same value in three reads and on every host clock up to the next ARM, LOSS_EVENTS unchanged, indices 3 to 2047 the words of the edges before the stop and unchanged in a second read 20 us later. An ARM on the field start with PRE 100 then completes with a record of words driven after the return and the field start at index 100 |
| trace_capture_short_stop_triggered | a trigger on the field start with PRE 1900 and the stop 1 us after TRIGGERED shows: STOPPED with cause 3, triggered, 2048 held and the field start at the reported index, with the same record checks |

Both run again as `_core74`. On 49e4d96, whose recorder goes on writing its ring after the return, all four fail on both sets, for example

```
FAIL 1406.453 us: trace_capture_short_stop: 1646 samples of indices 3 to 2047 are not the probe words before the stop, first index 3 shows vin_data 0xfffff presence 0, driven 0x10200 presence 0
FAIL 1406.453 us: trace_capture_short_stop: 1753 samples above index 2 changed between two reads
FAIL 3367.236 us: trace_capture_short_stop_triggered: 23 samples of indices 3 to 2047 are not the probe words before the stop, first index 3 shows vin_data 0x40200 presence 0, driven 0x00000 presence 0
```

With the recorder stopped by the clock-stop flag they pass on both sets and on the silicon set at seeds 1 to 5. Each check was seen to fail on a planted copy:

| Planted fault | First failure |
|---|---|
| recorder takes the clock-stop flag through six stages (`vpu_sync #(.STAGES(6)) u_clock_stop_sync`) | `4 samples of indices 3 to 2047 are not the probe words before the stop` |
| trace host never lowers the clock-stop flag at an ARM | `states STOPPED ARMED STOPPED after the new ARM`, then the new record and its field start |
| stop of 0.6 us | `trace host showed no STOPPED during the stop`, the window and `status after the return ARMED` |
| stop of 3 us | the window and `LOSS_EVENTS 0 to 1` |
| an ARM written between the two reads | `TRACE_STATUS ARMED ... after STOPPED cause 3 ...` and `record read short` |
| trigger sample read one index late | `no field start at the trigger index` |
| LOSS_CYCLES taken as 85 | `no room for the stop` |
| no status probe | `this build has no probe of the trace status word` for both cases |

Not covered:

- Only the capture clock is stopped. The flag stops the memory, core and output units in the same way, but their clocks stop in hardware only with a PLL loss, which resets everything.
- No case returns the clock within 16 capture clocks and three host clocks of the declaration, where the specification allows a record taken during a write.

## Output underflow

In normal traffic channel B fetches a whole CI frame long before it is shown, so the read FIFO never runs dry. The underflow scenario makes it run dry by stopping the memory clock, which the SDRAM model counts in clocks and therefore sees as a pause. For each of three frames in a row:

1. The memory clock stops when the decoder starts the last line of the previous frame, so the fetch of the next frame cannot start.
2. It runs again 80 output clocks before the first active line, and stops once more at the frame reader's first READ on channel B. From there the time to the first word no longer depends on the frame writer or a refresh on the same channel.
3. It runs again 6, 2 and 0 output clocks before the first active line. This leaves a backlog of about 2, 6 and 10 words at the start of that line.

The formatter drops the late words of the first active line while its pairs go out black, so that line is black from its start. The horizontal blanking at CI size is 16 clocks, enough to drop the backlog that the leads leave, so no resynchronization starts and the next lines are whole unless their own words come late. The moving box contains no black pair, so every black word in active video is an underflow. The case checks that:

- each stalled frame has black words, and every word of it is its job's word at the same place or black
- UNDERFLOWS rises by exactly the black words decoded
- the frames around the stalls and the five frames after them have no black word and match a job exactly
- the first READ came before the restart point, so the stall was in control

## Register answer after a clock stop

The reg_clock_stop scenario sends a register read, waits for the request to rise (`reg_req`, through `probes.py`), counts 1 to 6 rising edges of the domain clock and stops it. A stop of 5 or more clocks comes after the acknowledge and the read is answered. Stops of 1 to 4 clocks time out after 17 us. The next read is sent at once, to another register of the same domain, and the clock returns 2 us later, so that read is the first request the slave sees after the return. A memory stop of 19 us also starves the output, so that case accepts black pairs until two frames after it and sets a matte other than black. The memory slave takes its read data in two stages, so there a stop of 5 clocks still falls inside the access.

On dbc3d8e the stops of 3 and 4 clocks, which fall between the slave's strobe and its acknowledge, give the next read the data of the timed-out one:

```
FAIL 118.803 us: reg_core_clock_stop_in_access: 3 clocks in: next read of 0x00003000 status 0 data 0xc0de5a5a, expected 0x00000001
```

With the register request tags (f8cfec8) the core and output cases pass at seeds 1 to 3, each with four reads timed out and two answered, and the memory case added afterwards passes with five timed out and one answered. With the register bus of dbc3d8e (`vpu_top.sv`, `host_top.sv` and `vpu_reg_slave.sv` of that commit in a build copy) all three cases fail at seeds 1 to 3, the memory case at stops of 3, 4 and 5 clocks.

## Capture writes through a stopped clock

The capture_write scenarios write capture SCRATCH and stop the capture clock a set number of capture edges after the capture request (`reg_req` bit 0) rises. Offset 0 stops the clock on the host clock that raises the request, so no capture edge samples it. Offset -1 holds back the last byte of the write in the USB FIFO, stops the clock, and lets the byte through three host clocks later, so the request rises 11 host clocks after the stop. Each write carries its own value (0xC0DE0100 plus the offset plus one).

The outcome of an offset depends on two edges that the documents do not number: the edge on which SCRATCH takes the write and the edge on which the acknowledge rises. A control write with the clock running finds both from probes of the capture write strobe (`local_wr` and `local_addr` behind the slave) and of `reg_ack`, counted in capture edges from the rise of the request. With both wrapper sets SCRATCH takes the write on edge 4 and the acknowledge rises on edge 5, so the offsets are -1, 0, 1, 2, 3, 4, 5 and 8. At each stop the probes must agree with the prediction, and a write is expected to be answered OK in the long stop only when its offset is at least that of the acknowledge.

| Offset | At the stop | Short stop, 1 us | Long stop, 20 us and more |
|---|---|---|---|
| -1 to 3 | not taken | OK after the return, value read back | TIMEOUT, SCRATCH 0 |
| 4 | in SCRATCH, not acknowledged | OK after the return, value read back | TIMEOUT, SCRATCH 0 |
| 5, 8 | acknowledged | OK during the stop, value read back | OK, SCRATCH 0 |

The short stop is 1 us against the earliest detection of 2.20 us (`t_s - 15 T_cap + 130 T_core`), and the long stop is REG_TIMEOUT (17.07 us) and 3 us, against the latest detection of 2.43 us. The long stop then lasts until the source is just past the first active line of a field, so no field starts in the undecided span after the release. Each stop begins in the middle of an active line. A short stop therefore cuts a line and a field, and the design counts one line error and one field error for it, which the case holds to at most one of each per stop and to the reference capture's counts at the end.

A case that cannot tell the outcomes apart fails. The short case needs at least three replies that waited for the return, and the long case needs an offset at which the write was in SCRATCH and answered TIMEOUT, the write that a read-back alone cannot tell from one that never landed.

Seen failing, on both wrapper sets unless noted:

| Bad input | Case | Failed with |
|---|---|---|
| main's RTL at 3af1b5e, whose loss hold clears the error counters | capture_counters_through_loss, capture_write_long_stop | `after the return TRS 0, line 0, field 0, expected TRS 2, line 2, field 1`; `offset -1: error counters TRS 0, line 0, field 0 after the return, expected TRS 1, line 1, field 0` |
| a copy of `regs_capture.sv` with SCRATCH on `count_rst_n` | capture_write_long_stop, capture_counters_through_loss | every offset, `offset -1: SCRATCH reads 0x0c0a7201 (status 0), expected 0x00000000` (the control value) and from offset 4 on the offset's own value; `capture SCRATCH reads 0x5ca7c0de after the return, expected 0`. The short case passed |
| a copy of `loss_detect.sv` that declares a loss after LOSS_CYCLES / 4 quiet clocks | capture_write_short_stop | `offset -1: write status 1, expected 0`, `offset -1: SCRATCH reads 0x00000000 (status 0), expected 0xc0de0100`, TIMEOUT at offsets -1 to 4 and SCRATCH 0 at all eight. The bench's job checks failed as well, since no loss was expected. The counters and long cases passed |
| a bench whose offsets are only 5 and 8 | both write cases | `no offset had the write landed and answered TIMEOUT`; `only 0 replies waited for the return, so few stops fell inside the access` |
| a bench that takes the write to land one edge early (silicon set) | both write cases | `offset 3: written 0 and acknowledged 0 at the stop, expected 1 and 0` |
| a bench with a short stop of 3 us (silicon set) | capture_write_short_stop | `short stop not clearly before the earliest detection`, and with that check taken out TIMEOUT at offsets -1 to 4 and SCRATCH 0 at every offset |

`make tb-test` with `JOBS=4` gives 905 passed and 0 failed with the three cases in, 12 of the results new (both wrapper sets, and silicon at seeds 2 and 3). The planted runs above were made on the bench before the specification's release band replaced the design's `cap_rst_n` as the reference's release. Their 12 runs take about 9 s of processor time together, 0.3 s for the counters case and 0.5 to 1.3 s for a write case, which adds 2 to 3 s to the suite's wall time.

The cases rest on the probes of `vpu_top`, so a build without them (the netlist) fails them. The other outcome in the interface document, a timed-out write that lands because REG_TIMEOUT is set shorter than detection, is not run, because every build keeps REG_TIMEOUT at 1024.

## Line length and 50 Hz input

The 50 Hz sources are the CI rasters with 20 more blanking samples a line (116 instead of 96). The reference capture times every line from one good EAV to the next, as the capture does, and keeps the field rule: the line closed at the first active line sets the field's length, and every later active line of another length is one line error and ends the field in error. A short or long line of the fault injections therefore ends its field, and a change of length at an active line gives a line error for every active line from there to the field's end (4 at CI size in 1080i and 8 in 1080p). The bench's release band, undecided span and field period take the line of the source's current format.

INPUT_LINE is read wherever a case reads the capture counters. A read samples the register at an instant that the testbench does not know, so the bench keeps every value that the reference capture held while the read was in flight, and the register must equal one of them. In steady state that is one value, and the 50 Hz cases also require 0x20074 (family 2, 116 samples) or 0x10060.

At CI size the core takes every 1080i60 field (16.8 us apart), which is more often than a 1080p50 frame (18.75 us), so out50_from_i60 must drop frames and is held to the testbench's count. The full-size core rate is below the output rate in every pairing. out50_from_i60_core30 runs the core at 30 MHz so that a job outlasts a field, as at full size, and no frame may be dropped there. The other three pairings to 1080p50 drop none at 54 MHz.

The capture_rx unit bench sends a bad EAV (P0 inverted on the Y channel, 0x274 sent as 0x270, the C channel well formed) on a middle active line, on the first active line and on the last active line of field 1 of a 1080i frame. The last of these is the EAV of the next blanking line, so the field ends one line later, at the first valid EAV with V = 1. In each case TRS_ERRORS and FIELD_ERRORS move by one and LINE_ERRORS does not, the field ends with its 8 lines and the error bit, and the three fields after it end clean. The bench's model closes the line at the bad EAV and drops the measurement across it, so after a bad EAV on the first active line the third active line sets the field's length. On 49e4d96 each of the three cases counts one line error too many (`line 4/2` in the middle case, with the count carried from the case before).

`tb/line_plants.sh` plants each fault below in a copy under `build/line_plants/`, checks that each edit changed its file, builds RTL copies on the FPGA set from a file list that names the copy, and runs the named cases, the capture_rx unit bench (`ONLY=capture_rx CAPTURE_RTL=copy`) or the reference tests on a copy of `ref/`. It exits 0 when every plant fails a case, 1 when one passes them all, and 2 when a plant cannot be made, built or run, and takes about 7 minutes with `JOBS=4`. `make plants` runs it. Every plant was caught:

| Plant | Caught by |
|---|---|
| capture without the field rule | input_change_in_field_i60_i50 and _p30_p25 (a job on a field that the design ended in error), trs_and_line_errors, 12 unit checks |
| capture keeps the field's length into the next field | input_change_vblank_i60_i50 (`LINE_ERRORS 37, counted 0`), 4 unit checks |
| families swapped | i50_normal (`INPUT_LINE 0x00010074, the reference capture held 0x00020074`), p30_normal, 5 unit checks |
| first EAV after a reset measured | first EAV after reset gives no length, INPUT_LINE after every EAV |
| length without saturation | a line of 5072 clocks reads 4095 |
| length and family kept through a reset | reset clears INPUT_LINE, first EAV after reset gives no length |
| a TRS with bad protection bits keeps the measurement across it | TRS error, short and long lines, events (3 line errors against 2), the three bad EAV unit cases, and every later unit check that counts events |
| output STANDARD reset by the output's soft reset | reset_output_midtraffic_50 (`output STATUS after the release status 0 data 0x00000000`) |
| formatter that never takes the register | out50_from_p30 (`output STATUS bit 5 still 0 ten frames after OUTPUT_STANDARD was set to 1`) |
| reference capture without the field rule | capture_trs_error, capture_short_line, capture_long_line, capture_change_in_field, capture_first_line_sets_field_length |
| reference keeps the field's length into the next field | capture_change_in_blanking, capture_change_in_field, capture_first_line_sets_field_length |
| reference length without saturation | capture_line_length_saturates |
| reference length kept through a reset | capture_reset_clears_line_length |
| reference keeps the measurement across a bad TRS | capture_trs_error |

Two bench plants were made by hand and removed. An undecided span that ends a 96-sample line after the band placed the 1080i50 return at 471 clocks, inside the true span, and loss_return_after_span_i50 failed with `the field placed after the span was missed` on both sets and every seed. A bench that places the before-band return after the span failed loss_return_before_band and its 1080i50 copy with `the field placed before the band was taken`.

The zero-drop check failed on out50_from_i60 at 54 MHz (`FRAMES_DROPPED 3, counted 3`) before that case was given its own rule.

## Payload windows

The register bus and the trace units carry a payload beside a four-phase handshake. The specification (Clock domain crossings) requires each payload to hold still from the edge that launches its request or acknowledge until the far side has taken it, the far side has been reset, or the bridge has withdrawn a timed-out request. `payload_check.h` asserts this in every run on both wrapper sets. `bench.h` calls it after every evaluated clock edge, and `probes.vlt` and `probes.py` give it the handshake lines, payloads and takes of the four register slaves and the four trace units.

| Kind | Payload | Launched on | Taken on | Window also ends |
|---|---|---|---|---|
| request | `payload[i]` of `host_top`, 46 bits | the host edge that raises `reg_req[i]` | the slave edge with `IDLE && req_seen`, which is the edge that raises its registered `reg_wr` or `reg_rd` | the slave's reset asserted, or `pending[i]` rising when the request times out |
| acknowledge | `ack_payload` of `vpu_reg_slave`, 34 bits | the slave edge that raises `ack` | the host edge on which `ack_seen[i]` rises, because P_REG_WAIT reads the `ack_sampled` of that edge | a host reset, or `ack` low with both host synchronizer stages low, so that the host can no longer take it |
| trace request | command, PRE, mask and value of `trace_request` | the host edge that raises `handshake_request` | the recorder edge that moves its handshake from HS_IDLE to HS_EXECUTED | a power-on reset, or the host edge with `withdraw` after a clock stop, which also clears the command |
| trace record | S, n, trigger index, cause and triggered flag of the recorder | the recorder edge whose state code shows STOPPED | every host edge with `take_stopped`, and the one `take_clock` edge of a clock stop | `arm_shown` on the host side, after which the host takes nothing until the unit stops again |

A payload that changes inside its window fails the running case. The message names the register, the edge and time that launched the window and the edge that changed it, for example

```
FAIL 731.058 us: payload: capture acknowledge (vpu_reg_slave ack_payload) changed on the capture edge at 731.058 us, in the window launched on the capture edge at 731.044 us and not yet ended: 0x0 became 0x200000000
```

Each run ends with the case `SCENARIO_payload_windows`, whose detail gives the windows checked for each kind in the order capture, memory, core, output, how they ended, the record windows still open with takes at the end, and the late takes, which are takes that came after their window had ended. It fails on any violation, on a build without the probes, and when a kind that the run exercised was never checked. What a run exercised is read from the packets at the USB pins, apart from the probes: a register access to a domain answered OK or BAD_ADDRESS was taken and acknowledged by that slave, and a TRACE_READ answered OK read a record that the host took from a unit armed through its handshake. A reply that does not fit the packets sent fails the case too, because the evidence is then unknown.

The netlist run carries none of the probes, so `tb/gls/run.sh` switches the check off with `+payload_check=off`, and those runs print `payload windows not checked` instead of the case.

The payload_withdraw scenario runs the two withdrawals on purpose. The core clock stops one core edge after the request rises, so the request waits in the first flop of the core's synchronizer. The read times out after 17 us and the ARM is withdrawn 64 host clocks into the stop. In both cases the core takes the stale request on its second edge after the return, outside every window. The register slave executes the timed-out read again and the host drops its answer by the tag, and the recorder executes nothing because the command was cleared.

### Results

`make -C tb test` on both wrapper sets gave 1176 passed and 0 failed, of which 291 are `SCENARIO_payload_windows` cases and 8 the payload_withdraw cases. The windows of all runs:

| Kind | Windows | Taken | Reset | Withdrawn | Clock stop | Open at the end | Late takes |
|---|---|---|---|---|---|---|---|
| request | 33,733 | 33,669 | 36 | 28 | | | 4 |
| acknowledge | 33,673 | 33,673 | | | | | |
| trace request | 1,168 | 1,164 | | 4 | | | 4 |
| trace record | 744 | 692 | | | 4 | 48 | |

The reset ends come from reg_timeout and s4_stopped_capture, where a capture loss hold or a SOFT_RESET holds the slave in reset, and the request withdrawals from reg_clock_stop and payload_withdraw. The bridge never changed a payload inside its window, so it reuses each payload only once the window has ended, and no RTL change was needed.

The acknowledge window never ended by withdrawal. That needs an acknowledge that falls before the host's first synchronizer flop samples it, which only a memory slave's stale acknowledge after a timeout (one memory clock, shorter than a host clock) or a slave reset within two host clocks of the acknowledge can give, and no case arranges either.

The link builds carry the check as well, so every host tool case runs it, and `make -C tb link-test` gave 46 passed and 0 failed with it. The check adds about 10 % to the CPU time of the runs (155 to 171 s of user time before, 171 to 189 s after, with `--jobs 4` on a shared machine) and 3 to 10 s of wall time to `make -C tb test`. The link runner took 52 to 82 s against 62 s before, which is within the noise of the machine.

### Not covered

- A slave whose clock stops with a request in its synchronizer takes that request when the clock returns, after the bridge has withdrawn it (the late takes). The bridge may launch the next request to that domain as soon as its acknowledge reads low, so a return within a slave clock of that launch samples a payload in the middle of its change. The rule's window has ended there, and in simulation a flop takes the old or the new payload whole, so neither the check nor a case can see a mixed take. The register tag keeps the answer from being used, but a write that mixes two requests would still be executed.
- The trace unit clears the command on the edge that withdraws the request, so a late trace take executes nothing. A clock that returns within a host clock of the 64-clock timeout could take the command while it is cleared.
- A memory slave's stale acknowledge after a timeout is one memory clock long. If the host's first flop catches it on the edge that launches the next request, the host takes it one host clock later, about 30 ns before the slave can write the new answer into the same register. The check sees the take inside the window, but not the size of that margin.

## Output starved for longer than a blanking interval

The underflow_long scenario stops the memory clock when the decoder starts the last line before a frame and runs it again 8 clocks into active line 1, 2 or 3 of that frame. The first active line is then wholly late, so the line after it starts with the head behind its first pair, and the specification's resynchronization applies. The case sets a matte other than black, so that a frame sent wholly black is not taken for the matte.

Each stalled frame must be black in whole rows up to its first complete row and its job's frame from there on. The case also watches the READs of the frame reader on channel B after the clock returns. A READ whose buffer row jumps ahead of the row before it is a restart. Its row must be the first complete row, and the decoder's line at that READ is taken as the line on which no requested word was left, which can be one line early because the READ follows that clock through the port bridge. The rule gives L + 1 + ceil(256 / 48), 7 lines ahead at CI size, so 6 or 7 is accepted. The frame after each stall must equal its job's frame, and OUT_UNDERFLOWS must rise by the black pairs decoded. The moving box has no black pair, so every black pair counts as an underflow. A wholly black frame names no job, so the testbench cannot tell a new frame from a repeat there, and the case compares only the capture counters and UNDERFLOWS.

At CI size the frame reader requests the whole frame (16 bursts of 32 words) before the stall, and draining them after the clock returns takes about 10 output lines. L then lies past line 13, the restart line past the last active line, and the fetch of the frame ends. With the output resynchronization (cf23590) every stalled frame was black in all 16 rows, UNDERFLOWS rose by 1536, and the next frames were whole, at seeds 1 to 3 and on both wrapper sets. A restart inside a frame was therefore never seen, so the restart rule and the first complete row after a restart are not checked by this case. The full-size starvation runs check them (see Full-size output starvation).

On dbc3d8e the three stalled frames match no job, because the debt left at the end of a line moves the next lines along:

```
FAIL 124.586 us: output frame 6 (line 1 at 109.071 us) matches no job in order; closest job 4 (last shown 3) differs in 120 words, first row 0 word 0: got 1020010200 want 3220034200
```

## Memory reset and READY fields

The ready_reset scenario writes CONTROL to 0 once jobs run, waits until three fields have ended and 6 us more so that their DONE has been taken, and resets the memory domain for 2 us. CONTROL is set to 1 right after the release. Every READY field is then newer than the last job's F0, so a ring manager that kept them would start a job on one of them before the first field after the reset lands. The case fails if any job after the reset takes a field that ended before it, if fewer than two fields had landed with jobs held off, or if fewer than four jobs follow the reset.

## Timing a reset against the SDRAM bus

The S2 cases send the `SOFT_RESET` write with its last byte held back, release it at the first column command of a burst of the wanted kind, and read `core_rst_n` through `probes.py` to find when the reset landed. The reset counts as inside the burst when the burst's next column command follows on the next clock. On channel B the SDRAM model also counts the column writes with every DQM bit high. The S1 and S2 cases compare each job's frame with its buffer in channel B when the next job starts, and skip a job when a core reset falls between the two starts.

## FIFO unit suite

`tb/unit/infra/run.sh` builds `vpu_dcfifo` in `tb_vpu_dcfifo.sv` at several depths, with and without the head register, on both wrapper sets under Verilator and on the silicon set under Icarus, and runs random traffic, resets of each side, holds, a stopped read clock and the pointer latency probes. In every clock the bench checks that an open side's pointer copy (`rgray_seen`, `rbin_seen`, `wgray_seen`, and `wbin_seen` in the RAM FIFO) is zero or a far pointer launched since that side's last clear, that no side clears while the far side is open, and that a pointer moves only by one, or to zero in a clear while the far side is closed.

Both wrapper sets deliver every synchronizer bit two clocks late. A replay case sets single bits of the six synchronizers (`u_wclear.u_req_sync`, `u_wclear.u_ack_sync`, `u_rclear.u_req_sync`, `u_rclear.u_ack_sync`, `u_rptr_sync`, `u_wptr_sync`) to one clock, and the bench then copies `stage[0]` into `stage[1]` 1 ps after each destination edge. Both clocks can be stopped. `+replay` runs the cases below, and `+replay_model` runs the replay of the clear model's stale acknowledge trace, which fails on the RTL as it is (see the known issues).

| Case | Planted fault that fails it |
|---|---|
| write reset, clear_req falls a read clock before the pointer | open taken from the next state instead of `settled` |
| read reset, clear_req falls a write clock before the pointer | `rbin_seen` held at zero only in the clear clock |
| write clear just before a read edge, clear_req just after it | open from the next state and `clear_req` lowered with the clear, together |
| write reset with the write pointer at 5, pointer bit 1 ahead of clear_req | pointers reset with the domain, or a requester that clears without `clear_ack` |

`clear_faults.sh` plants these faults in build copies, checks that each edit changed its file, and fails unless each fault fails its case. A `clear_req` lowered with the clear passes every case, because the far side opens a registered clock after it sees the request low, and the script requires that it passes. The script was seen to fail with a bench copy whose delay bits all stay at two clocks (three faults pass their cases), with an unknown fault name, with an edit that no longer matches the RTL, and with verilator off the path.

## Ownership unit testbench

`tb/unit/ownership/run.sh` builds `core_ctrl`, `field_writer` and `output_buffer_owner` with the real `vpu_dcfifo` message and capture FIFOs, drives capture words directly into the capture FIFO, and resets the capture, memory, core and output domains one at a time or together. It prints one line per case and `N passed, M failed`, and it exits non-zero on a failed case, a failed build, a timeout or a missing summary. `CORE_RTL` and `WRITER_RTL` point it at other copies of the two files, and `BUILD_DIR` moves its outputs.

| Case | What it shows |
|---|---|
| power_up_single_need_and_request | one NEED and one REQUEST after power-up, no GRANT while a slot or buffer is held |
| steady_full_jobs | full jobs on F0, F-1 and F-2 of one capture run |
| restart_latched_at_start | the field held across a capture reset is not paired with the new run (the job for the new seq 2 is intra) |
| restart_kept_by_ended_field | a field that ended before the capture reset is sent without `restart` |
| writer_answers_own_far_reset | core reset while the writer waits for its GRANT, one NEED afterwards |
| core_answers_own_far_reset | output reset while the core waits for its GRANT, one REQUEST afterwards |
| manager_answers_only_into_open_fifo | eight memory resets with the writer idle, fields written again within three fields |
| single_need_after_memory_and_core_reset, single_request_after_core_and_output_reset | one pending flag for both reasons |
| full_job_needs_adjacent_ord | a READY field with the right `seq` but not the right `ord` is not paired |
| full_job_needs_current_epoch | input loss alone, with the capture FIFO left open, keeps the old fields from pairing |
| job_fields_match_ring | every job of the run against a shadow of the ring kept by the specification's rules |

The shadow counts `ord` only for DONE messages with `ok` and advances the epoch on a core reset, input loss, a DONE with `restart`, a DONE without `ok` and a far reset of the FIFO the manager receives on. A full job must find F-1 and F-2 with `seq` and `ord` one and two below F0, all three in the current epoch, and every word of the three slots as the capture words sent.

## FIFO short reset case

`tb_fifo_short_reset` in the FIFO unit suite runs an eight-word flop FIFO with each wrapper set. It resets one side for 1 ps, through a `vpu_reset_sync` as in the design, at 0.1, 3 and 7 ns after an edge of that side, once as simulated and once with the first flop of the side's `in_reset` synchronizer held at 1 across the first edge after the reset, as a metastable flop may resolve. The reset side must then open exactly once, and only after it has cleared its pointers, and both sides must be open again 60 read clocks later.

With the `reset_unseen` term taken out of `settled` in a copy of `vpu_fifo_clear`, the six cases with the missed sample fail on both wrapper sets and the six others pass:

```
FAIL write side, reset 100 ps after an edge, first sample missed: reset side opened 2 times, the first before its clear
6 passed, 6 failed
```

## Trace unit suite

`tb/unit/trace/run.sh` builds one `trace_unit` with each wrapper set and runs it with the probed clock at 135 MHz and at 54 MHz against the 60 MHz host clock. Probed rising edges fall on even picoseconds and host ones on odd picoseconds, so no two edges coincide. The probe word is a counter spread over all 72 bits (count in 31:0, a multiplicative hash in 63:32, the low byte again in 71:64), so every sample read back shows its own count, and the record must run in steps of one. Each record is read over the whole ring with `read_en` on every host clock, and each answer is taken exactly two host clocks after its `read_en`. `UNIT_RTL` points the suite at another copy of the unit, `BUILD_DIR` moves its outputs and `WRAPPERS=fpga` runs one wrapper set.

A status monitor reads TRACE_STATUS on every host clock where it is selected. It fails the run on a state change other than IDLE or STOPPED to ARMED after an ARM, ARMED to TRIGGERED or STOPPED, and TRIGGERED to STOPPED, on record fields that are not 0 outside STOPPED, and on `stopped` differing from the state.

| Case | What it shows |
|---|---|
| reset_values, first_clock_write, register_fields | reset values and read hits of all 16 offsets, a write in the first host clock after the reset, field widths, read-only and write-only registers |
| pre_1024_reset_value, pre_0, pre_1, pre_400, pre_2047 | a trigger on one count puts that sample at index PRE, with 2048 samples in steps of one |
| mask_zero, mask_zero_pre_0 | the trigger falls PRE samples after the ARM |
| pattern_trigger | a mask over all three mask words, value bits outside the mask set |
| stop_before_trigger_500, stop_before_trigger_3000 | n samples at indices 2048 - n to 2047, or all 2048 |
| stop_after_trigger | trigger index 2047 less the samples after the trigger |
| settings_while_armed | PRE and mask written while armed apply from the next ARM |
| control_without_effect | ARM and STOP together, STOP of a STOPPED unit, CONTROL of 0 |
| rearm_while_armed, rearm_while_triggered | a second ARM starts the unit again with its own settings |
| command_queue | ARM then STOP ends STOPPED, and a second ARM replaces a waiting STOP |
| domain_reset_during_capture | stop cause 2, at most three samples after the reset, the last showing the domain in reset, record kept |
| arm_dropped_idle_in_reset, arm_dropped_domain_in_reset | ARMED for at most four probed and four host clocks, then the old status and record |
| clock_stop_during_capture | stop cause 3 between 40 and 80 host clocks after the last probed edge, newest sample two clocks late |
| arm_dropped_clock_stopped | no ARMED at all once the clock is declared stopped |
| clock_return_in_reset | the clock returns under reset, only indices 0 to 2 change, status kept |
| rearm_after_domain_reset, rearm_after_clock_return | ordinary records afterwards |
| clock_stop_too_short_to_declare | a stop of 12 host clocks is not declared, the unit stays ARMED across it, and a STOP gives a record without a gap |
| clock_return_without_reset | a stop of 90 host clocks (1.5 us) with no domain reset is declared with cause 3, and the clock runs again. The status holds for as long as the ring takes to fill, and the 2048 samples end two clocks before the stop. Indices 0 to 2 may hold the three samples that follow the record |
| rearm_after_declared_stop, rearm_after_second_return | an ARM after that return records about 1000 samples, a second declared stop keeps them in the same way, and a third ARM gives an ordinary record |
| status_sequence | no monitor error in the run |

## I2C master suite

`tb/unit/i2c/run.sh` builds `i2c_master` with `i2c_target.sv`, a target at address 0x2D that behaves as the register file of an SDI chip. A data byte after the address is the register pointer, later bytes write registers from it, a repeated START with the read bit reads them back, and registers 0x80 and up are read only, so their writes are NACKed. The target changes SDA 150 ns after SCL falls and can stretch SCL after each ninth bit and after every other fall. Both wrapper sets run at 54 MHz with dividers 71 and 19, and the silicon set again at 74.25 MHz with 98 and 27.

The target checks every bus time against the minimum and maximum of the I2C-bus specification and user manual (characteristics of the SDA and SCL bus lines) for the speed in use. Its own quarter-bit figures are left off (`quarter_ns` 0), and the bench checks the specification's step figures instead, for a step of D clocks of period T, each within one clock: SCL low 5DT, high (5D + 7)T within a byte, the master's SDA changes DT after SCL falls and 4DT before it rises, tHD;STA 5DT, tSU;STA and tSU;STO (5D + 7)T, and tBUF at least the five steps of the STOP and the ten of the START. A recovery STOP attempt that finds SDA low keeps SCL high from step 5 at least to its read at step 12 and at most to the end of step 14, so its high phase must lie between (7D + 7)T and (10D + 7)T. Each time is offset by where its ends cross the thresholds on a rising line (see the I2C rise time section). A stretched low phase is checked against the limits only. Every case fails on a timing error, a step figure off and an unexpected START or STOP count. `+show_timing` prints every violation.

| Case | What it shows |
|---|---|
| reset_values, first_clock_write, register_fields | reset values and hits of 0x400 to 0x404 and neighbours, a write in the first clock after the reset, field widths |
| default_divider, standard_mode, fast_mode | pointer write, three data writes, repeated-START read of three bytes with ACK, ACK and NACK |
| nack_address_bus_kept, nack_address_with_stop, nack_data_with_stop | status, I2C_ERRORS, the bus kept or the STOP sent |
| clock_stretch_standard, clock_stretch_fast | 7 us after each ninth bit and three times the divider on every other bit |
| reject_while_busy | a START and a WRITE written while busy are rejected and counted, the running command completes |
| reject_rules, command_without_action | WRITE with READ, each command without START on a free bus, and a command with none of the four |
| arbitration_lost | a second master pulls SDA for a 1 of the address, both lines released |
| divider_taken_at_accept | a divider written during a command applies from the next one |
| core_reset_releases_lines | a reset while the master pulls both lines releases them at once |
| core_reset_recovery | a reset cuts a READ of 0x00 in bit 4, and the START in the first clock after it makes five STOP attempts. The fifth, the target's acknowledge bit, is the STOP, with no ACK or NACK taken by the target. The START then runs again and sets recovered |
| core_reset_in_read_byte | at divider 91, a reset in the SCL high phase of bit 2 of a READ of 0xAA, with the target holding SDA low. The first attempt is the STOP while the target sends its next 1, the address is ACKed with status bus held, ACK and recovered, I2C_ERRORS stays 0 and a later write lands |
| recovery_third_attempt, recovery_ninth_attempt | SDA let go in the low phase of attempt 3 or 9 makes that attempt the STOP, and the START follows with no SCL clock between |
| recovery_sda_stuck | nine STOP attempts, each pulling SDA, then a bus error and an ordinary transfer |
| recovery_stop_fails | SDA let go for attempt 3 and pulled again before the check of the second START, a bus error after three SCL clocks |
| scl_stuck_bus_error | SCL held low with a divider of 4, bus error 2^20 clocks after the release |
| clock_synchronization | a second master pulls SCL 0.62 us into the high phase of an address bit, the repeated START and a read bit (before their samples) and 1.5 us into a pointer bit (after it). The master pulls SCL 6.5 to 8.5 clocks later and holds it for five steps, and the data read back is right |
| scl_taken_before_start, scl_taken_before_stop | SCL pulled 0.7 us after the release of a repeated START or a STOP: arbitration lost, both lines released, no START or STOP on the bus |
| spikes_filtered | low spikes of 52.5 ns every 250 ns on both of the master's inputs while a line is high change no bus figure and no byte |
| probes_follow_pins | `probe_scl` and `probe_sda` are the master's inputs two or three clocks late |

## Unit suite checks

Both benches change DUT inputs on the falling clock edge and sample outputs 1 ns after it. A bench process that resumes at a rising edge can otherwise change an input before the DUT samples it, and Verilator then shows the DUT a strobe one clock early while its combinational decode still shows the old value.

Each check of the two suites was seen to fail on a planted fault in a copy of the RTL, built with `UNIT_RTL` and `WRAPPERS=fpga`, or on a bench that writes in the last clock of a reset instead of the first after it:

| Fault | Cases that failed |
|---|---|
| TRACE_PRETRIGGER reset 0x190 | reset_values, pre_1024_reset_value |
| ring read one address ahead | every record |
| trigger mask ignored, or the trigger index stepped by two | the PRE, pattern and stop cases |
| mask and value used live instead of taken at ARM | settings_while_armed |
| clock-stop timeout of 24 host clocks | clock_stop_during_capture (STOPPED after 13 and 25 host clocks) |
| clock-stop timeout of 12 host clocks | clock_stop_too_short_to_declare at 135 MHz (STOPPED with 594 samples during the 12-clock stop), every record at 54 MHz |
| the trace unit of 49e4d96, which writes on after a declared stop | clock_return_without_reset, rearm_after_declared_stop (`last sample count 24874, last probed edge made count 18733`) |
| the I2C master of 49e4d96, which clocks recovery bits and then sends a STOP in a new SCL period | core_reset_recovery, core_reset_in_read_byte (`status 0010000`, the address never sent), every other recovery case (one SCL clock too many, no SDA pull in the attempts) |
| ARM taken in reset and after a clock stop | every dropped-ARM case, clock_return_in_reset |
| ARM of a running unit ignored, later command not replacing a waiting one | rearm cases, command_queue |
| domain reset flag taken synchronously, or the stop taken before the synchronizer | domain_reset_during_capture (4 samples, last not in reset) |
| reset cause reported as STOP, record fields shown outside STOPPED | domain_reset_during_capture, status_sequence |
| I2C_DIVIDER reset 135 | reset_values, core_reset_recovery |
| the quarter-bit master of the previous release | every transfer case (limits and step figures) |
| the eighth-bit master, with lines rising as in the I2C rise time section | default_divider (tVD;DAT 3513.5 ns against 3450 ns at its reset divider of 113) |
| SDA set at step 2 (of the eighth-bit master, and again of the tenth-bit one) | every transfer case (tHD;DAT, tSU;DAT) |
| spike filter taking a level after one sample | spikes_filtered (arbitration lost), every step figure |
| no clock synchronization | clock_synchronization, scl_taken_before_stop |
| SCL pulled before a START or STOP condition ignored | scl_taken_before_start, scl_taken_before_stop |
| quarter one clock long, or the high quarters counted from the release | every transfer case (bus timing) |
| ACK sampled inverted | every ACK status |
| busy not rejecting | reject_while_busy |
| SCL timeout 2^19 | scl_stuck_bus_error |
| probe taken from the pin | probes_follow_pins |
| recovery of seven bits | recovery_sda_stuck |
| pin enables reset synchronously | core_reset_releases_lines, core_reset_recovery |

With the quarter-bit master of the previous release, dividers of 4 (fast mode) and 200 (standard mode) made the target report every limit it checks: tLOW, tHIGH, tSU;DAT, tVD;DAT, tHD;STA, tSU;STA, tSU;STO and tBUF.

## I2C rise time

Both I2C target models see the bus as a board would, with the bus-time rules of the specification's I2C master section. The bench joins the pulls of the master and the target on each line (`BusLine` in `i2c_target.h`, `i2c_bus_line` in the unit bench). A pulled line falls at once. A released line charges from 0 V with the time constant that gives the largest rise time of the mode from 0.3 to 0.7 VDD, 1000 ns in standard mode and 300 ns in fast mode (I2C-bus specification and user manual, table of characteristics of the SDA and SCL bus lines for Standard, Fast and Fast-mode Plus devices). It therefore passes 0.3 VDD 0.421 tr and 0.7 VDD 1.421 tr after the release. The target reads the lines at 0.7 VDD. The master reads them at 0.3 VDD, the earliest the specification allows, so every time that starts where the master sees a rise is at its shortest. Each time is taken between the thresholds that the I2C-bus specification draws for it: tLOW and tSU;DAT end where SCL passes 0.3 VDD, tSU;STO ends where SDA does, and the other times take the 0.7 VDD point of a rise. Falls are instant, so the fall time is not modelled. The unit cases that check order only keep ideal lines, and so does the clock synchronization case, because with a master that reads a rise at 0.3 VDD no second master can cut a bit before its sample and still leave tHIGH.

Against ideal lines the rise shortens tHIGH and tSU;STA by tr, tSU;STO by 0.58 tr, tSU;DAT of a rising SDA by tr and tBUF by 1.42 tr, and lengthens tLOW by 0.42 tr and the data valid time of a rising SDA by 1.42 tr. tHD;STA stays as it was. The divider checks of both benches allow for this. The table gives the least value of each time, and the most of the data valid time (tHD;DAT in the top-level bench), in ns, from `Vvpu_top +scenario=i2c +verbose` on the silicon set. The dbc3d8e columns come from a build copy of 33f3dbd with the quarter-bit `i2c_master.sv` of dbc3d8e and its dividers, the 33f3dbd columns from the tenth-step master.

| Figure | Standard limit | dbc3d8e, 135 | 33f3dbd, 71 | Fast limit | dbc3d8e, 36 | 33f3dbd, 19 |
|---|---|---|---|---|---|---|
| tLOW | >= 4700 | 5421 | 6995 | >= 1300 | 1460 | 1886 |
| tHIGH | >= 4000 | 4020 | 5685 | >= 600 | 1051 | 1569 |
| tHD;STA | >= 4000 | 5000 | 6574 | >= 600 | 1333 | 1759 |
| tSU;STA | >= 4700 | 4020 | 5689 | >= 600 | 1055 | 1591 |
| tSU;DAT | >= 250 | 1497 | 4255 | >= 100 | 362 | 1103 |
| tVD;DAT | <= 3450 | 3924 | 2741 | <= 900 | 1098 | 783 |
| tSU;STO | >= 4000 | 4443 | 6108 | >= 600 | 1177 | 1696 |
| tBUF | >= 4700 | 15206 | 20357 | >= 1300 | 6514 | 7699 |

The quarter-bit divider of dbc3d8e fails with maximum rise times. Its data valid time is 474 ns over the limit in standard mode and 198 ns in fast mode, its tSU;STA is 680 ns short in standard mode, and its tHIGH keeps 0.5 % in standard mode. The tenth-step master passes every time in both benches (`make unit-i2c`: 78 passed, 0 failed on 33f3dbd). An earlier version of this model let the master read at 0.7 VDD like the target, and the tenth-step master was first sized against it. The STOP check of the master is exercised only with the master reading at 0.3 VDD, so a slow SDA at that check is not tested.

## Compositor unit testbench

`tb/unit/compose/run.sh` builds `compositor` under Verilator with a C++ harness (`tb_compose.cpp`, `compose_bench.h`) for each wrapper set and raster, and checks every frame against `vpu_ref::compose`. The harness drives the job pulses, the register bus, the video input and the frame writer's `out_ready`, and answers port 4 as the specification's bridge: commands wait in a 16-entry FIFO, a read is granted only when the 512-word read FIFO has room for its whole burst, and the words come back in command order after a random delay. Memory contents are those of the silicon models, so with `+verilator+rand+reset+2` an unloaded RAM word or a read that meets a write of its entry shows up as a random value.

The default rasters are 64 x 16, 160 x 272 and 1280 x 8, each on both wrapper sets. The tall one is the smallest on which a window of 255 columns reaches cell address 4096 and on which a frame is longer than the 512-pair credit. The wide one has graphics rows of 320 words, which take two bursts. `COMPOSE_SIZES`, `COMPOSE_SEEDS`, `COMPOSE_SETS` and `CORE_DIR` select other rasters, seeds, wrapper sets or a copy of the RTL. The script prints one line per case, then `N passed, M failed`, and exits non-zero on a failed case, a failed build, a missing tool, a crash, a timeout or a run without its summary.

Every output pair is checked against the model. A write to the palette, font or cell RAM or to a colour inside a job gives a window of pairs, from those admitted 40 clocks before the write to those admitted 3 clocks after it, inside which the frame must change once from the old contents to the new. Pairs outside the windows must match exactly. On every clock the pairs admitted and not yet taken by the frame writer must number at most 512, and no pair may leave between `job_abort` and the next `job_start`. The port 4 commands of a job must be the rows of its plane in order, split at 256-word blocks, and none may be taken after a far reset or a `job_abort` until the next `job_start`. Each case also prints a hash of its frames and one of the clocks of its handshakes, and the two wrapper sets must give the same of each.

| Case | What it shows |
|---|---|
| power_up_reset | nothing accepted or offered while the reset is held |
| register_reset_values | every register at its reset value of the interface document, `reg_read_hit` low and the value 0 at every other address |
| register_write_read | writable bits of each register, data registers read as 0, address registers step and wrap at 256 and 4096 |
| layers_loaded_while_disabled | palette, font and cells loaded with every layer off, then shown when the layers are enabled, twice |
| blend_reset_passthrough | output equal to input with every register at reset, for random, ramp and 1 or 254 samples |
| all_layers_on, keyer_alone, graphics_alone, characters_alone | random settings of every layer together and of each alone |
| luma_key_band | bands with soft and hard edges, an empty band and gain 0, with keyed-out and kept pixels checked without the model |
| chroma_key_radius | the specification's example (radius 400, gain 131): matte within 20 codes of the key, video beyond 30, and the extreme radius and gain |
| video_alpha_limits | VIDEO_ALPHA 0 gives the matte everywhere and 255 the video |
| matte_extremes | mattes, video, palette and colours with 0x00 and 0xFF samples, every output sample inside 1 to 254 |
| gfx_palette_pair_rule | a pair with one transparent pixel keeps the visible pixel's chroma |
| gfx_both_planes | plane 0 and plane 1 at three values of GFX_ALPHA |
| gfx_plane_switch_midjob | plane switch, disable and enable written during a job take effect at the next job start |
| layer_registers_at_job_start | keyer, matte, alpha and window registers written during a job act from the next one |
| layer_ram_write_midframe | palette, font, cell and colour writes during a frame act at once |
| palette_write_read_collision | every pixel uses one palette entry, rewritten several times while pairs stream without a gap |
| char_write_read_collision | the font row of the one code in every cell, and the cell of a one-column window, rewritten with their own values on every free bus clock beside spaced writes of new values |
| char_window_edges | windows at each edge, partly and wholly past the frame, with no columns or rows, and an odd origin; pixels outside unchanged |
| char_cell_wrap | cell 0 shown again at cell row 16, column 16 of a window 255 cells wide |
| job_abort_midframe | aborts in mid-frame, right after `job_start`, before the last pair and with the output FIFO full, each followed by a clean frame |
| far_reset_then_abort | port 4 closed and reopened with a far reset in mid-frame, then `job_abort` and a clean frame |
| abort_during_close | `job_abort` while port 4 is closed, the far reset after it, then a clean frame |
| backpressure_random | random stalls of the output, gaps on the input and the read FIFO, slow command acceptance |
| output_fifo_credit | the output held off from `job_start`, so exactly 512 pairs are admitted, then long stalls with the input never pausing |
| core_reset_midframe | a core reset with reads outstanding, nothing accepted or offered during it, a register read and write on the first clocks after it, then a clean frame |
| probes | `probe_admit`, `probe_gfx_cmd_taken`, `probe_fifo_data`, `probe_row` and `probe_in_window` against the harness, and `probe_video_alpha0` against the keyer arithmetic. A probe may lag its event by one clock, and av_0 must show 14 or 15 clocks after admission |
| tally_reset_geometry | TALLY_CONTROL alone written to each lit state: 8 pairs and 16 rows thick, with pair 0 of the first lit frame in the interface document's reset colour of each state |
| tally_thickness | 18 thicknesses: the reset one, a thin border, none, and 1, one below half, half, one past half and 2047 on each axis alone and on both together, each also counted bar by bar |
| tally_states_and_colours | each state over keys, graphics and characters, with colour samples of 0 and 255 and bits above the fields set |
| tally_write_during_job | state, thickness and colours written in mid-frame leave the frame alone and show in the next one |
| tally_write_on_job_start_clock | a tally write on the clock of `job_start` reaches the next job only, and one a clock earlier the job that starts |
| tally_write_before_apply | the next job starts on the clock after the last pair of a lit frame is admitted, with the output held in two of four rounds, and tally writes on its `job_start` clock and on the clocks before its settings are applied reach neither frame |
| tally_gate_close_last_pair | review row T1: a lit border 4 pairs and 8 rows thick, whose last pair is in the border, then the state written off and three frames with no border, again over every layer |
| tally_reserved_writes | writes of all ones, zero and other values to 0x501 and 0x502 between jobs, in mid-frame and on the clock of `job_start` leave a lit border as it was, both still read 0, and `layer_written` is high on the clock of every write to 0x500 and 0x503 to 0x506, low for 0x501 and 0x502 and low on clocks without a write |
| tally_reset_while_lit | a core reset in mid-frame with the border lit, TALLY_CONTROL 0 on the first clock after it, no border, then preview on the reset geometry |

`char_cell_wrap` runs only on the tall raster and `output_fifo_credit` only where a frame is longer than 640 pairs, and the script fails if no raster ran them. Several checks follow the specification's arithmetic without the model (band edges, the radius example, the pair rule, VIDEO_ALPHA 0 and 255, the clamp, the window bounds and the cell wrap), and they are applied to the model's frame as well, so a failure names the side that departs from the specification.

On the compositor of commit 7da3060, with the reference model's `compose` of 334821c, `make unit-compose` gave 172 passed and 2 failed in 66 s on three cores. Both failures were `far_reset_then_abort` at 160 x 272 on the two wrapper sets, where the graphics fetch carried on with the rows of the abandoned frame as soon as port 4 reopened:

```
[far_reset_then_abort] port 4 command 04c840+40 at clock 2060519 after a far reset, before the next job_start
```

At the smaller rasters every command of the frame has been taken before the port closes, so the case cannot see it there. With the fetch stopped at the far reset (ee15639) the suite gives 174 passed and 0 failed in 62 s, and seeds 2 to 6 give 870 passed and 0 failed. The collision cases were run once with a silicon RAM model that counts a read and a write of one address on one edge. At 64 x 16 they gave 10 collisions on each palette copy, 126 on the font RAM and 41 on the cell RAM, and a model that also corrupts the stored word on a collision made both cases fail.

Each check was also seen to fail on a bad input. A stand-in compositor with planted faults (a wrong reset value, an extra address hit, a palette address of nine bits, a credit of 513, an abort that keeps its FIFO or its fetch, a far reset that keeps fetching, one extra row fetched, a probe two clocks late, a flipped output bit, a gated flop without its enable, a gated flop that throttles the input) failed the matching check each time. The gated flop without its enable failed `wrapper_equivalence`, and the one that throttles the input failed `wrapper_timing` while the two sets' frames stayed equal. Palette writes dropped while the plane was off failed `layers_loaded_while_disabled` on both wrapper sets. A missing tool, a missing `compositor.sv`, a syntax error and a `$fatal` in mid-run each gave a failure and a non-zero exit.

The harness keeps the tally registers as written, because only TALLY_CONTROL is read back. The reserved 0x501 and 0x502 read 0 and a write to them changes nothing. A register written on the clock of `job_start` belongs to the next job, as the interface document's concurrent requests give. A job may start once the last pair of the one before has been admitted, and the harness then checks the older frame as its pairs leave, against its own settings. Each tally case checks the border without the model as well, from the distance of a pair to the nearest side and of its row to the nearest top or bottom edge. `tally_reset_geometry` and `tally_thickness` also check it from the four inequalities of the specification. Every row and every pair column must hold the border pair exactly as often as the bars give (the whole line inside a bar, otherwise `min(W/2, 2S)` pairs or `min(H, 2T)` rows), the frame must hold it `W/2 H - (W/2 - min(W/2, 2S)) (H - min(H, 2T))` times, and on a row clear of the top and bottom bars and a column clear of the side bars the pair on each side of every inner edge must be inside or outside as the inequalities give. The video of these frames never holds the border pair, so every pair that shows it was painted. Every raster has an even `W/2` and `H`, so the one-pair strip that an odd size leaves is not reached.

The faults below were planted in a copy of the second release's rectangle generator at 64 x 16 on both wrapper sets, when `tally_thickness` was still `tally_edges` over 31 rectangles. They have not yet been planted in the four-bar generator, and the rows on the right edge, TALLY_X0, the TALLY_SIZE reset and the inner part concern registers and logic that the four bars no longer have:

| Fault | Cases that failed |
|---|---|
| the mix stage trusts the generator's flag alone | tally_gate_close_last_pair on both sets |
| the mix stage takes the gate wrapper's enable output as the state | tally_gate_close_last_pair on the silicon set, wrapper_equivalence |
| right edge formed in 11 bits | tally_edges |
| odd TALLY_X0 rounded up | tally_edges, tally_states_and_colours |
| both state shows the preview colour | every tally case but tally_gate_close_last_pair |
| state applied as written, not as taken at job start | tally_write_during_job, tally_write_on_job_start_clock, tally_write_before_apply |
| job copy taking a write on the clock of `job_start` | tally_write_on_job_start_clock, tally_write_before_apply |
| job copy taken on every clock, not at `job_start` | tally_write_before_apply |
| TALLY_SIZE reset one pair narrower | tally_reset_geometry, tally_reset_while_lit, tally_write_on_job_start_clock |
| state without its reset | tally_reset_while_lit, tally_write_on_job_start_clock, blend_reset_passthrough |
| no clamp on a border sample of 0 or 255 | tally_edges, tally_states_and_colours |
| inner part not ended at its right edge, or bottom band a row too thick | tally_edges, tally_reset_while_lit, tally_write_during_job |

Two edits to the rectangle generator changed no case and are equivalent. The sign test of `inner_right` never decided a flag, because a negative inner edge lay beyond a cleared outer one. Row flags evaluated on every pair instead of the first of a row gave the same flags.

The checks of the bar counts, the inner edges, the reset colours and the reserved writes were seen to fail on the four-bar generator, with each fault planted in a copy of the core at 64 x 16 on the FPGA set unless noted:

| Fault | Checks that failed |
|---|---|
| right edge formed one pair late (`W/2 - S + 1`) | row, column and frame counts and the first pair of the right bar, in `tally_thickness` and, at 160 x 272, `tally_reset_geometry` |
| program reset colour 3F66F1 | the reset colour at pair 0 and the counts in `tally_reset_geometry` |
| a write to 0x501 taken as TALLY_THICKNESS | `tally_reserved_writes`, on the frames after the write |
| `layer_written` high for 0x501 | `tally_reserved_writes` |
| `layer_written` low for 0x504 | `tally_reserved_writes` |
| `layer_written` high on a read of any other address | `tally_reserved_writes`, as pulses without a write |

With the core unchanged, an expected row count, column count and frame count each one too high, and the row below the top bar expected inside, each failed in `tally_thickness` and `tally_reset_geometry`.

With the tally cases, `make unit-compose` gives 228 passed and 0 failed in 26 s (38 cases at each raster on each wrapper set), and seeds 1 to 3 give 684 passed and 0 failed.

## Deinterlacer unit testbench

`tb/unit/deint/run.sh` builds `deint` and `frame_writer` behind two behavioural memory channels (`tb_mem.sv`) for each raster in `DEINT_SIZES`, once with each wrapper set, and runs every seed in `DEINT_SEEDS` on both. Each job's frame buffer and history plane are compared word for word with a golden model written from the specification's deinterlacer arithmetic, one sample at a time. The job registers stay on the ports from `job_start` to the next start, `test_en` is tied low, and the memory windows refuse a read of an invalid history plane and any history access outside full jobs in adaptive or blend picture mode.

The cases are the lines of `tests/cases/deint_unit.txt`, read at run time and run from one loop, because every task call is inlined and fifty calls of the job task made a 77 MB model. A line gives the job kind, DI_MODE, parity, history flag, the five registers, the picture, the F0 alignment, the history chain, the memory traffic and the rules the picture must reach. A `*` draws a value, the register limits more often than others. An unknown word or a line without its 17 fields fails the run.

| Picture | Content |
|---|---|
| random | F-2 and F-1 within spreads of 0 to 128 codes of F0, changing every four pairs |
| still | F-2 and F-1 within 3 codes of F0 |
| diagonal | step edges moving 2d pixels a field line for direction d, chroma d pairs a line |
| tie | periodic edges whose two best directions cost the same (-1 and 1, 1 and -2, -1 and 2, -2 and 2), with shuffled levels |
| lines | horizontal lines two field lines thick, flat for argument 1 |
| thin | F-2 equal to F0, F-1 between its F0 neighbours except for thin bright lines |
| comb | F-1 with the edges of F0 moved by six pixels, F-2 within 2 or 12 codes of F0 |
| extreme | blocks of 0 against 255 |
| narrow | steep lines one pixel (arguments 0 and 1) or two pixels wide (2 and 3), bright on dark or dark on bright (odd arguments), one to each 8-pixel tile and one at each picture edge |

The model counts how often each rule of the arithmetic reaches the output: each direction and the filter, ties, range limits, the chroma rule on split pairs, directions at the line ends, the opposite-parity limit, coring, mid and full blend factors and decayed history. A case that names a rule fails if its picture did not reach it at that raster, so a case cannot pass without testing what it is named after.

The range test of the intra direction has counts of its own, and each one is taken only where the test decides the frame. A refused direction counts only where the filter differs from the direction's average limited to range, and a direction taken at the lower or upper end of the range only where its average differs from the filter. The refusals are split by side of the range, by lane, by picture edge, by a second direction in range behind the refused one (one that also beats the margin, or one of equal cost), and by the chroma that follows pixel 2q, also where pixel 2q + 1 took -2 or 2.

The narrow picture places each tile's line in quarter pixels and moves it one pixel to the side on odd field lines, so every missing row crosses a line that directions -2 and 2 pass beside. Its tiles cycle through placements that were chosen for the rules they reach, and some of them shift the background of odd field lines by 15 codes, which puts a second direction in range behind the refused one. The tie picture shuffles its levels, and draws again until its period takes the first direction of the tie on an even pixel somewhere and refuses it somewhere else beside a second direction in range.

Every job prints a `DIGEST` line with a hash of its frame and history and its clock count. `run.sh` compares these lines, the rate lines and the case results of the two wrapper sets for each raster and seed, and reports the comparison as one more case. `WRAP_DIR` runs one set alone, `DEINT_RTL` and `DEINT_CASES` point the suite at other copies of the RTL and the case file, and `DEINT_UNIT_BUILD` moves its outputs.

`tb/unit/deint/mutants.sh` plants faults of the range test in copies of `deint_arith.sv` under `build/deint/mutants/` and runs the case file on each copy with the FPGA wrapper set. It lists the cases that failed on each fault, and it fails when an edit no longer matches the RTL, when a copy does not build or a seed stops before its summary, or when a fault passes every case. Each of these three endings was seen once, with an unknown fault name, with a case file of one bypass job, and with verilator off the path. The faults are:

| Fault | Edit |
|---|---|
| old_rule | the range flag left out of the take decision |
| open_range | the range test with `<` and `>` in place of `<=` and `>=` |
| chroma_margin_only | chroma follows a -2 or 2 of pixel 2q that beat the margin, refused or not |
| range_of_lane_0 | both lanes tested against the range of pixel 2q |
| next_direction | a direction outside the range costs 1023, so the best one in range is taken |
| chroma_either_pixel | chroma follows a -2 or 2 taken on pixel 2q + 1 when pixel 2q took none |

On 9e3dd53, `tb/unit/deint/mutants.sh` (32 x 8, 64 x 16 and 640 x 6, seed 1) caught every fault in 10 min 39 s. The table counts the failed cases among the 18 of the range test section and the 107 others. The older cases catch every fault as well, through their random and diagonal pictures, so the new cases add named coverage of each side of the rule rather than new detection of these faults.

| Fault | Range test cases failed | Other cases failed |
|---|---|---|
| old_rule | 18 | 56 |
| open_range | 18 | 62 |
| chroma_margin_only | 17, not `tie_-1_refused_before_1`, whose ties are -1 and 1 | 54 |
| range_of_lane_0 | 18 | 54 |
| next_direction | 18 | 53 |
| chroma_either_pixel | 12, not the four two-pixel cases, `refused_before_direction_in_range_2` or `refused_before_direction_edge_0`, all on two-pixel lines | 59 |

On the unchanged RTL of 7cbb603, `DEINT_SIZES="32x8 48x8 64x16 640x6 1920x16" DEINT_SEEDS="1 2 3" bash tb/unit/deint/run.sh` gave 3771 passed and 0 failed in 9 min 42 s, every case of the range test section reaching its named rules at every raster, seed and wrapper set.

### Loss jobs

A history chain of `loss` drives `job_hist_write` low, as the core controller does for a loss job, with the history flag low as well. The job computes motion against a history of 0, and it must command no history burst, push no history word, pulse no `job_hist_written` and end with its frame. The plane must keep what it held, and `loss_chain_3_adaptive` reads that plane as the valid history of the job before the loss job. Each loss job also leaves its fields, settings and frame in the build folder, and `run.sh` has `vpu_ref_tool loss` compare the frame with the reference model's `deinterlace_loss`. Every such comparison is one more case (`loss_model_NAME`), and a run fails when fewer loss jobs reach the model than the case file holds.

| Fault in a copy | Cases that failed at 32 x 8 |
|---|---|
| `job_hist_write` ignored | every loss case (history burst outside the window, plane changed) |
| history words pushed without their commands | the loss cases of full jobs in adaptive and blend picture mode, and the chain |
| history read when `job_hist_write` is 0 | every loss case and every `loss_model` case |
| the job waits for history acknowledges | every case after the first loss job, which never ends in the deinterlacer |
| `deinterlace_loss` with a valid history of 15 in the model | the four `loss_model` cases of adaptive and blend picture full jobs |

With the loss cases, `make unit-deint` (32 x 8, 64 x 16 and 640 x 6, seed 1) gives 873 passed and 0 failed, and the two other rasters of `make unit-full` (48 x 8 and 1920 x 16, seeds 1 and 2) give 1168 passed and 0 failed in 256 s.

## Full-size run

`make full` builds the FPGA wrapper set at 1920 x 1080 in a 2200 x 1125 raster with INIT_CYCLES 13500, runs one second of each pairing of input and output standard side by side, among them 1080i60 and 1080p30 into 1080p60 (see 50 Hz pairings at full size), and reports the core's processed frames per second (from the job starts after the first), the output underflows and the capture overflows. Before the first field lands, every layer is switched on: both keys, the graphics plane of the CI cases read from channel A, and a window of 40 x 4 cells. The plane is stored straight into the SDRAM model and the testbench's copy, because loading its 518,400 words over USB would take 35 ms. Every output frame is still compared with the frame of its job, and the frames of jobs more than four behind the last one shown are released. The SDRAM models keep the 1054-clock refresh limit at full size, where bursts are 256 words long.

The input loss case (`full_loss`) runs beside the other two, on the same build with every layer off. Once four jobs have run and a job frame is on the output, the capture clock stops in the middle of an active line in the middle of a field and returns two field periods later. From the output line 1 before the stop to the output line 1 four frames after the first relocked frame, the case counts the output lines that the decoder checked against the lines the raster must have sent, the decoder's TRS, line number and CRC errors and the rise of UNDERFLOWS, each of which must be 0. Every output frame must still be a job's frame. It reports two relock times from the return, in field periods: to the moment the last word of the first complete field after the return is written to channel A (at most 2.0, from the requirements), and to line 1 of the first output frame showing the job whose F0 is that field.

| Figure | Value |
|---|---|
| Stop, return | 108,609.281 us, 141,942.616 us |
| First complete field (seq 0) in channel A | 166,609.053 us, 1.480 field periods after the return |
| First output frame from it (job 6, F0 seq 0) | line 1 at 200,000.458 us, 3.483 field periods after the return |
| Output lines checked | 12,375 of 12,375, 0 dropped |
| Output line errors, UNDERFLOWS rise, frames matching no job | 0, 0, 0 |
| Wall time, maximum resident set | 5 min 21 s, 505,568 kB |

These are from `build/tb/full/Vvpu_top +scenario=full_loss`, the binary that `make -C tb full` builds, from the tree of c11a750, run on its own rather than beside the other two. `make -C tb full FULL_FIELDS=14` on eba3d94 gave the same figures with the three runs side by side and passed in 9 min 49 s, build included. The other two ran only 14 field periods there, so their one-second figures were not repeated on this tree. The same run with `+plant_decoder_fault` fails the case on the flipped bit (a CRC error on Y and a frame that matches no job). Two copies of the case were also run with one clock stopped for 100 us right after the return: with the output clock it failed on 7 output lines dropped (12,375 of 12,382), and with the memory clock on UNDERFLOWS rising by 7,680, eight whole lines.

With the tally border, `full_1080i60` lights it on program and `full_1080p30` on preview, with the other layers, before the first field lands. `full_loss` lights it on program before its first job and writes preview 4 us into the loss. That write must reach the output within 2 T_job + T_out, with T_job measured before the stop. On 3951457 the three runs, side by side, gave:

| Run | Result |
|---|---|
| full_1080i60 | 40.79 frames/s over 41 jobs, 40 shown, 18 repeated, 0 dropped, 0 underflows, 0 overflows |
| full_1080p30 | 30.00 frames/s over 30 jobs, 29 shown, 28 repeated, 0 dropped, 0 underflows, 0 overflows |
| full_loss_1080i60 | relock 1.480 and 3.483 field periods, 12,375 lines with 0 dropped, preview shown 41.4 ms after its write against 55.8 ms (T_job 19.6 ms) |

Note that at full size the preview write was taken by job 5, a normal job on a field that was already READY when the clock stopped, so no loss job ran there. Loss jobs are covered at CI size only. The starvation runs were not repeated.

### 50 Hz pairings at full size

Each of the eight pairings of input (1080i60, 1080p30, 1080i50, 1080p25) and output (1080p60, 1080p50) runs one second of its own input with every layer on, as `full_1080i60` does. `+fields=` counts source field periods, which are half a source frame (16.7 ms at 60 Hz, 20 ms at 50 Hz, so a 1080p25 frame is two of them). Without it a run takes the count that makes one second, 60 at 60 Hz and 50 at 50 Hz. The 50 Hz sources are the 60 Hz rasters with 2640-sample lines. A 1080p50 pairing writes OUTPUT_STANDARD = 1 before the layers, so before the first field lands, and waits for output STATUS bit 5. From then on every frame that the decoder gives must have 2640-sample lines. A 1080p60 pairing must give 2200-sample lines from its first frame.

The core rate counts the job starts after the first over the whole run. Everything else is taken from output line 1 after the first job frame is shown to the end of the run:

| Figure | Taken from | Must be |
|---|---|---|
| Channel B load | READ and WRITE commands of the channel B SDRAM model, 4 bytes each, over the window. The load from frames shown, repeated and written (4,147,200 B each) is printed beside it. | reported |
| Fields unprocessed | the gaps between the F0 sequence numbers of consecutive jobs (frames for a progressive input) | reported |
| TRS_ERRORS, LINE_ERRORS, FIELD_ERRORS, FW_DROPPED, FRAMES_DROPPED | registers at both ends of the window | unchanged |
| Output lines | lines checked by the decoder against the lines of the window at the standard's frame period, and the decoder's line errors | all lines, no error |
| UNDERFLOWS, capture OVERFLOWS | registers, from power-on | 0 |
| Jobs | no job on the previous job's F0, no loss job, every output frame a job's frame | |

A run shorter than about 12 field periods fails by design, because more than 10 frames must be checked. `make full` runs the eight pairings, the three input losses and the two starvation runs, `FULL_JOBS` (6) at a time with the pairings first, and fails when a run exits non-zero, times out (4 hours, 2 hours for a starvation run) or leaves no status. `FULL_RUNS` selects runs as `log:scenario` words.

`full_loss_1080i50` is `full_loss` on the 1080i50 source, whose loss bands and release span follow its 2640-sample line. `full_loss_1080i50_after_first_line` places the return 8 capture clocks after the SAV of a field 2's first active line, so that field is lost and the next begins 562 lines later. The case then requires a relock above 1.9 field periods besides the bound of 2.0.

On 7381980, through `make full` with six runs side by side, the pairings gave:

| Pairing | Core, frames/s | Channel B, MB/s | Unprocessed | Shown, repeated, dropped | Lines |
|---|---|---|---|---|---|
| 1080i60 to 1080p60 | 40.78 | 417.0 | 19 of 58 fields | 38, 19, 0 | 64,125 of 64,125 |
| 1080p30 to 1080p60 | 30.00 | 373.2 | 0 of 28 frames | 28, 28, 0 | 63,000 of 63,000 |
| 1080i50 to 1080p60 | 42.23 | 423.2 | 7 of 47 fields | 40, 17, 0 | 64,125 of 64,125 |
| 1080p25 to 1080p60 | 25.00 | 354.1 | 0 of 23 frames | 23, 33, 0 | 63,000 of 63,000 |
| 1080i60 to 1080p50 | 40.78 | 375.6 | 19 of 58 fields | 38, 10, 0 | 54,000 of 54,000 |
| 1080p30 to 1080p50 | 30.00 | 332.4 | 0 of 28 frames | 28, 19, 0 | 52,875 of 52,875 |
| 1080i50 to 1080p50 | 42.23 | 381.6 | 7 of 47 fields | 40, 7, 0 | 52,875 of 52,875 |
| 1080p25 to 1080p50 | 25.00 | 311.0 | 0 of 23 frames | 23, 23, 0 | 51,750 of 51,750 |

Every pairing had 0 underflows, 0 capture overflows, no rise of the five error and drop counters, and every output frame in its standard and equal to a job's frame. The load from frames came within 1 % of the SDRAM model's count in each run. Note that with an interlaced input into 1080p60 channel B carries 417 and 423 MB/s, above the specification's 378 MB/s (70 % of the raw rate) for a channel, and channel A carried 495 to 502 MB/s in every interlaced pairing. No underflow or overflow followed from it.

| Run | Relock to the first complete field, to its first output frame | Lines, underflows, line errors | Preview shown after its write |
|---|---|---|---|
| full_loss_1080i50 | 1.478, 3.149 field periods | 21,375 of 21,375, 0, 0 | 19.6 ms, by loss job 5 |
| full_loss_1080i50_after_first_line | 1.959, 3.462 field periods | 22,500 of 22,500, 0, 0 | 19.6 ms, by loss job 5 |

The first loss run is from the same `make full`. On d533a1c, `make full` with `FULL_RUNS` set to the other four runs (`full_loss`, `full_loss_i50_first_line` and both starvation runs) passed in 8 min 52 s, build included, and the second loss run gave the figures above there and on its own. `full_loss_1080i60` gave 1.480 and 3.483 field periods with 19,125 of 19,125 lines, and the six starvation cases and both frame cases passed.

Each check was seen to fail on a planted copy of the scenario, built for full size and run with a short `+fields=`:

| Planted | Run | Failed with |
|---|---|---|
| no OUTPUT_STANDARD write | full_i60_p50, 4 periods | `timeout waiting for output STATUS bit 5`, `output frame 3 has 2200-sample lines`, `output lines 1125 of 938` |
| OUTPUT_STANDARD = 1 in a 1080p60 pairing | full, 4 periods | `output frame 0 has 2640-sample lines`, `output lines 1125 of 1350` |
| a short line at line 300 of a frame in the window | full_i50_p50, 8 periods | `LINE_ERRORS rose by 1 in steady state`, the same for FIELD_ERRORS |
| FRAMES_REPEATED read in place of FRAMES_DROPPED | full_p25_p60, 8 periods | `FRAMES_DROPPED rose by 3 in steady state` |
| the return left in mid-field | full_loss_i50_first_line | `first complete field only 1.478063 field periods after a return in a field's first active line` |
| an unknown scenario in `FULL_RUNS` | `make full` | `full: bad failed`, make exits 2 |

In the short-line run the testbench also failed a job's history flag, because the reference capture does not yet end a field on a line of another length.

At CI size `i50_p50_smoke` failed with OUTPUT_STANDARD written as 0 (`timeout waiting for output STATUS bit 5`) and with the 60 Hz source (`INPUT_LINE reads 0x00010060`). The 50 Hz requirement of `tb/coverage/run.sh` stopped it with exit 2 when given a scenario name that no run had, and the pass check of `tb/gls/run.sh` gave `gls: i50_p50_smoke did not pass` on a log whose case failed.

## Full-size output starvation

At full size the read FIFO holds about one line, so a stall can leave the restart line inside the frame, which the CI-size underflow_long case can never show. `make full` therefore runs two starvation scenarios one after the other, beside the three runs above, on the same build. Both run 1080i60 with every layer off and the noise pattern, whose rows differ from job to job, so a row out of place or from another job matches nothing.

The testbench can only hold channel B off by stopping the memory clock, which stops channel A as well. The capture FIFO holds 512 words, about 14 us of active input, so every stop lies inside the input's vertical blanking of 22 or 23 lines (655.6 or 685.2 us to the next active sample). The source starts 325 or 1124 lines into its frame, which puts that blanking at output line 471 or 1123. A stop is taken only when the time left to the input's next active sample covers the whole stall, and the case fails if no such stop comes within four frames.

| Case | Memory clock stopped | Memory clock back |
|---|---|---|
| full_starve_midline_short | at the frame reader's READ of pair 512 of a row, in mid-frame | 40 clocks after that pair is due |
| full_starve_midline_backlog | as above | 400 clocks after that pair is due |
| full_starve_midframe_lines | as above | when pair 512 of the row three rows on is due |
| full_starve_frame_start_short | at the start of output line 1125 | 40 clocks into row 0 of the next frame |
| full_starve_frame_start_backlog | as above | 300 clocks into row 0 |
| full_starve_frame_start_row_1 | as above | 8 clocks into row 1 |

For each stall the case checks the frame that contains the return against the frame of the job it matched:

- every pair is its own or black, which the testbench's frame match already requires
- the rows before the row that ran dry are whole, that row holds its own pairs up to its first black pair and black from there, every row from there up to the first complete row is black, and every row from it on is whole
- the row that ran dry is the row of the stalled READ with its first black pair at 512 or before, or row 0 with pair 0 black across a frame start
- after a short stall no restart is fetched and the next row is whole
- after the other four the reader restarts inside the frame. The first READ of the frame reader that does not follow the READ before it, other than row 0 pair 0, is the restart. Its row must be the first complete row, and its line must be L + 2, where L is the decoder's line at that READ. The READ follows the restart by at most 161 output clocks (Real-time FIFOs in the specification), and the pins follow the raster by a few clocks, so a READ in the first 171 clocks of a line may also give L + 1.
- UNDERFLOWS rises by the black pairs of the frames that ended between two reads around the stall, and the testbench counts the same

A last case of each run checks every frame outside the stalls whole (the frame after each stall among them), the output lines that the decoder checked against the lines the raster must have sent, no TRS, line number or CRC error, and the capture and output counters against the testbench's.

The short stalls run with jobs held off (CONTROL 0) from the end of the last job, so that channel B carries the reader alone. A frame writer burst granted between two reader bursts holds the reader off for up to 274 memory clocks, and in a first run with jobs going the short stall across a frame start left a backlog above the 140 clocks of blanking at the end of row 0. The design then restarted at row 3, fetched on line 43 at clock 1087, as the rule requires, but the case showed no recovery. The other four stalls run with jobs going.

| Case | Stop | Dry row, first black pair | Restart READ: row, line, clock | First complete row | UNDERFLOWS |
|---|---|---|---|---|---|
| full_starve_midline_short | 12.71 us | 430, 512 | none | 431 | +448 |
| full_starve_midline_backlog | 17.55 us | 430, 512 | 433, 473, 819 | 433 | +2,368 |
| full_starve_midframe_lines | 55.49 us | 430, 512 | 436, 476, 529 | 436 | +5,248 |
| full_starve_frame_start_short | 622.77 us | 0, 0 | none | 1 | +960 |
| full_starve_frame_start_backlog | 626.28 us | 0, 0 | 3, 43, 999 | 3 | +2,880 |
| full_starve_frame_start_row_1 | 637.16 us | 0, 0 | 3, 44, 48 | 3 | +2,880 |

The mid-frame run kept 4 whole frames beside its 3 stalled ones and checked 7,875 of 7,875 output lines, the frame-start run 7 and 11,250 of 11,250, with no line error and the counters equal. The restart of full_starve_frame_start_row_1 was fetched 48 clocks into line 44, so that case accepts L of 43 or 44. The runs took 6 min 44 s and 7 min 31 s of wall time side by side, with about 520 MB resident each. The figures are from `build/tb/full/Vvpu_top +scenario=full_starve_midframe` and `+scenario=full_starve_frame_start` on the binary that `make -C tb full` builds, from the tree of 62bbd71. `make -C tb full FULL_FIELDS=14` on bcaefc9 gave the same figures for all six with the five runs in four slots, beside the unchanged i60, p30 and loss figures, and passed in 10 min 22 s. The silicon wrapper set, built at full size with `FPGA_LIST=rtl/files_silicon.f` and a build folder of its own, gave the same rows, dry rows, restart rows and UNDERFLOWS, and its row 1 restart was fetched on clock 47 of line 44. The runs use seed 1 only.

Each check was seen to fail on a fault planted in a copy of the tree of 62bbd71 (`output_formatter.sv` or the scenario), built for full size, on the run named:

| Fault | Run | Failed |
|---|---|---|
| restart line L + 3 | midframe | backlog and lines cases, `restart line 476 fetched on line 473 clock 819, expected L + 2` |
| no resynchronization at all | midframe | backlog and lines cases, `no restart READ in the stalled frame`, with the backlog spread over 3 and 23 black rows |
| pairs sent black during a flush not counted | midframe | backlog, lines and the last case, `UNDERFLOWS rose by 1554, decoder saw 2368 black pairs` |
| raster counter held for one clock at a restart | midframe | backlog and lines cases, `no EAV where the raster puts it, lock lost`, and the last case with 7,873 of 7,875 lines and 2 line errors |
| head set one line before the reader's restart row | midframe | backlog and lines cases (stalled frame matches no job), the last case with 2 frames matching no job |
| resynchronization on any late pair, not only at a line start | midframe | short case, `a restart READ of row 433 after a short stall` |
| source started 1119 lines in, so no stall fits the blanking | frame start | every stall case, `no stop point with the stall inside the input's vertical blanking`, and the last case |
| stop taken without checking the blanking left | midframe | every stall case, `the input leaves its blanking 12.705455 us before the clock returns` |
| decoded frames altered: a black pair after the first complete row, an own pair at the end of the dry row, an own pair in a black row | midframe | short, backlog and lines cases, each on its own check and on UNDERFLOWS against the black pairs |
| restart row taken one row on | frame start | backlog case on the first complete row and on L + 2, row 1 case on the first complete row only |
| short stall back 900 clocks early, and one more 20 us stop after the last stall | midframe | short case, `no pair of the stalled frame was sent black`, and the last case, `1 frames outside the stalls not whole` |

The shifted restart row passed the L + 2 check in the row 1 case, whose READ fell 48 clocks into its line, where the check accepts two lines.

Some parts of the rule are not reached at full size:

- Words of the old frame outstanding at a frame start. The stall would have to run from the last rows of one frame into the first rows of the next, about 700 us, longer than either input blanking. The CI case underflow_old_words_at_frame_start covers it.
- A restart line past the last active line, and a resynchronization still running at a frame start. The CI case underflow_resync_long_stall covers the first.
- Recovery from a short stall while the frame writer competes for channel B.
- A pair that is black in the job's own frame counts as its own and not as an underflow. In the noise frames that chance is about 2^-32 a pair.

## Host link

The `link` scenario lets a host program drive the design through the USB FIFO model over a Unix stream socket, so that the host tool can run unchanged against the bench. It powers the design up as every scenario does, waits for the SDRAM initialisation, reads ID itself and starts the source. It then serves the socket and keeps every model and check of the other scenarios running. We build it at a raster whose lines are shorter than their strides and start it as

```
make -C tb link-build
build/tb/link_fpga/Vvpu_top +scenario=link +link=/tmp/vpu.sock +link_format=i +link_pattern=box
```

`+link` is required, and a stale file at that path is removed first (the path must be shorter than 108 bytes). `+link_format` is `i` (default) or `p`, the short interlaced or progressive source, and `+link_pattern` is one of `bars`, `ramp`, `box` (default, the moving box at 3 pixels a picture), `detail` and `noise`. The scenario is left out of `+scenario=list`, so `make test` never starts it.

One client is served at a time. When it disconnects, the bench keeps its whole state, including reply bytes the client has not taken and request bytes the bridge has not yet read, and accepts the next client. This models a host program that is killed and started again. Simulated time moves only inside an `R` request, a `run` command and `input return`, and never while the bench waits for a client or a message.

### Framing

Every message in either direction is a kind byte, a 4-byte big-endian length and the payload.

| Kind | Payload from the client | Answer |
|---|---|---|
| `W` | bytes for the bridge, appended to the FIFO's receive queue | none |
| `R` | count (4 bytes), then timeout in ns (8 bytes), both big-endian | `D` with the reply bytes waiting, at most count |
| `C` | one ASCII command line | `C` with text starting `ok` or `error <reason>` |

For `R` the bench runs its clocks until at least count reply bytes wait or the timeout has passed in simulated time, so the answer may be short or empty. A count of 0 runs the clocks for the whole timeout. A message longer than 16 MB, an `R` payload that is not 12 bytes or an unknown kind closes the connection, and the bench waits for the next client.

### Commands

| Command | Answer |
|---|---|
| `time` | `ok <simulated ns> <host clock rising edges since power-up>` |
| `run <us>` | `ok` after running the clocks for that many microseconds |
| `input stop` | `ok`, capture clock stopped |
| `input return` | `ok`, capture clock back and the loss hold released |
| `trs_error` | `ok`, bad protection bits on the SAV of the next source line |
| `status` | `ok failures=N frames_checked=N frames_failed=N jobs=N output_frames=N shown=N repeated=N dropped=N matte=N line_length=N`, then `failure: <text>` for each of up to 10 failures recorded since the previous `status` |
| `expected <f0_seq>` | `ok` and the reference frame of the last finished job with that F0 sequence number, as 8-digit hex pair words, `H_ACTIVE/2` a row, `V_ACTIVE` rows, without stride padding |
| `peek A\|B <word address> <count>` | `ok` and count 8-digit hex words straight from that SDRAM model (count 1 to 65536) |
| `i2c <register>` | `ok 0x<byte>`, the I2C target's register 0 to 255 |
| `i2c` | `ok address=0x2d starts=N stops=N address_acks=N address_nacks=N bytes_written=N bytes_read=N` |
| `raster` | `ok <H_ACTIVE> <V_ACTIVE> <H_TOTAL> <V_TOTAL> <H_TOTAL_50>` |
| `quit` | `ok`, then the scenario ends |

Any other line is answered `error unknown command`. Numbers may be given in decimal or with a `0x` prefix. The `line_length` of `status` is the length in samples of the last line that the output decoder ended, which tells the standard on the wire.

`input stop` does what the loss scenarios do. The reference capture is reset, the history flags are cleared 3 us after the stop, and the input counts as lost from 4 us after the stop, once the clocks have run that far. `input return` calls `return_capture_clock`, which may hold the clock back out of the undecided span and then runs the clocks for 5.46 us at the link parameters. The reference capture takes samples again from t_r + T_rel (5.04 us). `trs_error` is refused while the input is stopped. The source builds each line at its first sample, so the SAV of the next line is the first TRS it can still change. The reference capture counts the error like the faults of the trs scenario.

`expected` answers `error` when no finished job has that sequence number, when the job's frame is not known, or when the job has more than one possible frame (a write landed while it could have been taken, see Expected frames). The words are those the frame writer stores in channel B. The bench keeps them for the last eight jobs only, and at full size it also releases the older job frames as `make full` does.

`quit` prints the usual results with one case, `CASE link_bench PASS|FAIL`, and exits with 0 or 1 like any scenario. The case fails on any failure the bench recorded, which includes SDRAM timing, USB pin protocol, the output decoder and frames against the model. A scenario that ends without `quit` (the socket cannot be opened, for example) fails too.

### Snooping

The bench parses every byte sent to the bridge as the bridge does: the opcode, 6 header bytes for 0x01, 0x03 and 0x04, 2 for 0x02 and 5 for 0x05, and `count + 1` words after a 0x03 header even when that write is rejected. A byte that is not an opcode is taken as a request answered 0xFF 0x03. A request cut short is completed by the bytes that follow it, zeros included, so the snooper acts on what the bridge acts on. The reply stream is parsed in order against these requests, with the data bytes of 0x04 and 0x05 replies when their status is OK. A reply byte with no request outstanding, a reply opcode that does not answer its request, or a status other than BAD_OPCODE for a byte that is not an opcode fails the bench.

With the requests and their status the snooper keeps the models as the helpers `reg_write`, `mem_write` and `set_soft_reset` do:

- writes to mirrored core registers go through `host_write_sent` and `host_write_answered`,
- channel A writes inside one graphics plane update the testbench's copy of that plane in the same way,
- output CONTROL (LOSS_MATTE) and MATTE are taken from writes answered OK, and an output reset returns both to their reset values,
- STANDARD writes answered OK with code 0 or 1 are kept for the check of each frame's standard, and an output reset keeps the value,
- SOFT_RESET writes go through `soft_reset_models`, the function that `set_soft_reset` also uses (capture reset begin and end, the SDRAM models' `controller_reset`, the core register reset, the decoder relock and the stale bookkeeping).

Requests sent behind a SOFT_RESET write are handed to the models only after its reply. A core reset empties the list of writes in flight, and a write queued behind the reset must not be lost from it. The output counts as in reset from the sending of the write, but the reference capture is reset only when every earlier request has been answered, because a write queued behind a long request would otherwise stop it well before the design's capture. The other actions follow the reply, as in `set_soft_reset`, which comes right after the bridge has executed the write however long the queue before it.

### Raster

The link builds, `link_fpga` and `link_silicon`, use the file lists and flags of `fpga` and `silicon` with H_ACTIVE 48 and the other CI values. A frame line is then 24 words in a stride of 32, a graphics line 12 words in 16 and a history line 6 words in 8, so a host tool that ignores a stride writes or reads the wrong words. The `full` build runs `link` from the same sources. There the short interlaced source at 1920 x 1080 gives a job about every 25 ms, so we ran it with `run 150000` and `quit`: 6 jobs, 8 frames checked (5 job frames shown, 2 mattes before the first), 0 failures, in 1 min 43 s with 506 MB resident. A `run 2000` alone passes too but checks no frame.

At 48 pixels the moving box, which starts at (n x 3) mod 64, is off the picture for several pictures in a row. Those jobs give equal frames, and the bench's shown, repeated and dropped counts cannot tell them apart. For that reason i60 fails at this raster in i60_normal, on FRAMES_SHOWN 38 against 30 counted and FRAMES_REPEATED 0 against 8, while its frames all match jobs and its other four cases pass. p30 passes on both link builds. A host test that compares the output counters with `status` should use `noise`, which changes every picture.

We also ran the whole suite on the two link builds with `run_cases.py`. It gave 800 passed and 57 failed, which we list here for the record and did not investigate further:

- i60_normal in all 18 runs, and the counter checks of tally_loss_matte and tally_loss_core_reset (16 runs), from the equal frames above,
- tally_write_job_start and tally_p30_reserved_writes (12 runs), which tell jobs apart by their frames and meet the same equal frames,
- port_a4_core_reset_midfetch and port_a4_memory_reset_midfetch (5 runs), "the reset did not land during the plane fetch", since their timing is set for 64-pixel lines,
- release_frames, which compares with frames of release 1.0 at 64 pixels,
- s5_history_after_loss (5 runs), where output frames after a loss that stops the input three lines into a field matched no job (the first on fpga differed from job 7 in 100 words from row 3). This was the bench, and it is fixed (see below).

In s5_history_after_loss the design's capture left the loss hold at line 1, sample 70 of the source raster, and the reference capture 0.58 us later at line 2, sample 33, just after the SAV of the last blanking line (link_fpga, seed 1). The design saw that blanking TRS and took the field of lines 3 to 10 as sequence 0. The reference saw no blanking TRS before the first active SAV, so its first field was the next one, and every later job was looked up one field off. Jobs 8 and 9 were matched against the fields of the same numbers from before the loss, so the error showed as frames that matched no job rather than as a job on a field the testbench never sent. At 64 pixels the same delay ended the reference reset in blanking (line 26), so both took the same field. With the reference released on `cap_rst_n` the case passes on both link builds at seeds 1 to 3. A build copy of `loss_detect.sv` that ends the hold after four times RETURN_CYCLES, past the fixed delay, still fails it on link_fpga at seeds 1 and 2 (`job parity differs from F0's` on job 8), because the reference then leaves reset at the fixed delay and takes a field that the design misses. Run again after the fix, with `--variants link_silicon,link_fpga`, the suite gave 438 passed and 49 failed: the cases of the first three items above (34 runs) and 15 lines of the runner's own comparisons, which look for the hash files of the `fpga` and `silicon` sets by name and find none (the wrapper and gate equivalence runs, `tally_gate_equivalence` and `s5_powerup_equivalence`). `s5_history_after_loss` passes on every run. With the reference released by the first-field rule instead (see Expected frames), it passes on both link builds at seeds 1 to 3 with no return held back.

### Smoke test

`make -C tb link-smoke` builds both link binaries and runs `tb/link_smoke.py` on each. The client reads ID and expects `82 00 56 50 55 31`, writes and reads back the host SCRATCH register, and leaves an ID reply waiting over a reconnect. It then runs 2 ms and finds the expected frame of the last finished job in one of the three frame buffers of channel B with `peek`. Last, it drives the design past the helpers so that only the snooper keeps the models right (LOSS_MATTE and MATTE, palette, plane rows with one request cut short, layer writes back to back, a loss, a TRS error, a core reset with writes queued behind it, memory, output and capture resets, and a capture reset and release each queued behind a 256-word write) and needs no failure in `status`, `CASE link_bench PASS` and exit code 0. Both builds pass with 317 frames checked and 325 jobs. `make link-test` at the top runs it in CI after the link cases. It failed on both builds from release 5.0 until the snooper told the bench of a core reset as its SOFT_RESET write was sent (LOSS_EVENTS went from 1 to 0 with no loss declared), because the smoke run was not part of CI then.

## Host tool cases

`tb/link_cases.py` runs the host tool `vpuctl` from `host/` against the design. Each case starts its own bench in scenario `link` (`+link=SOCKET`, `+seed=1`), connects a `SimLink` and a `Device` with its journal in a temporary folder, and ends by requiring the bench's `status` to show no failure and, after `quit`, the bench's own `CASE link_bench PASS`. The binaries come from `make -C tb link-build` at a 48 x 16 raster, where a frame line of 24 words sits in a stride of 32 and a graphics line of 12 words in a stride of 16. The cases use bench commands only for what a host cannot do: input loss, a TRS error, `peek`, the model's expected frame, the I2C target's registers and the time. Each case first waits until both SDRAM channels are initialised and capture has locked.

```
make -C tb link-test JOBS=4                       # both wrapper sets, every case
python3 tb/link_cases.py --only 'recover_*'       # some cases, both sets
python3 tb/link_cases.py --only link_fpga/errors
make host-full                                   # full-size cases, outside CI
```

The runner prints `CASE <set>/<name> PASS|FAIL <detail>` for each case and `N passed, M failed`, and exits 1 if any failed. A case runs in a process of its own with a time limit (600 s, or 4 hours with `--full`). A missing binary, a crash, a timeout or a bench that does not pass is a failed case. The output of each case is kept in `build/tb/runs/link/`.

| Case | Review | What it shows |
|---|---|---|
| regmap_reset | H5 | every register of the map read after power-up: static ones at their reset value, write-only ones 0, reserved ones 0 with OK, status registers with no bit outside their fields, counters at least their reset value, no more than the elapsed link time over their event period plus one (plus the eight refreshes of the initialisation), never falling between two reads. `dump` agrees with the single reads |
| regmap_rw_fields | H5 | all ones, all zeros and a walking one through every RW register that does not act, read back through its writable bits, with jobs stopped and each register set back to its reset value. Output STANDARD acts, so the sweep leaves it alone, and afterwards output STATUS and the decoder's line must still show 1080p60 |
| regmap_standard | F5 | output STANDARD written by `set_standard` with 1080p50 and then back to 1080p60, each waited for. STATUS bit 5 must show the standard when the tool returns, the decoder must end two whole frames in lines of H_TOTAL_50 or H_TOTAL with frames checked and no failure, and a write of code 2 over 1080p50 and of code 3 over 1080p60 is answered OK and changes neither STANDARD, STATUS nor the line |
| regmap_ro_writes | H5 | the tool refuses an RO write before sending, and a forced write of all ones to every RO register is answered OK and changes nothing |
| regmap_bad_addresses | H5 | every address of domains 0 to 4 with no register, read and written with raw packets: BAD_ADDRESS with data 0, and every static register unchanged afterwards. Twelve addresses of domains 5 to 15 the same way |
| output_matte_midframe | | five MATTE writes, each made while the output sends matte frames before any job has finished, and the bench's check of those frames |
| soft_reset_capture, _memory, _core, _output | | a domain held by SOFT_RESET answers TIMEOUT to a read and a write, with the register and address in the tool's message and both counted in TIMEOUTS. After the release every static register of the domain reads its reset value, SCRATCH included, except a `power_on_only` one, which reads what it held, and the bench checks further frames. The output case sets 1080p50 first, requires STATUS bit 5 to show it in the first read after the release and the decoder to follow in lines of H_TOTAL_50, and then sets 1080p60 again |
| memory_blocks | H2 | blocks of 256, 700 and 1 words on each channel, the last 256-word block among them, read back and compared with `peek` |
| memory_layers | H2 | plane 0, palette, cells and font loaded over the link and both layers on: the bench checks more frames against its model, and every graphics row sits at its stride with the padding words as written before the load |
| frame_dump | H4 | `dump_frame` with the layers on equals the bench's expected frame for the F0 of LAST_JOB, CONTROL is restored and jobs go on. The YUV and PPM files follow the words and the viewing conversion |
| trace_units | H3 | all four units armed in running video (output on `frame_start`, capture on `trs_error` after the bench's `trs_error`, core on `job_start`, memory on `a_refresh`): each trigger at index PRE, 2048 samples held, output frame starts H_TOTAL / 2 x V_TOTAL clocks apart, and each VCD decoded against its record |
| trace_early_stop | H3 | a STOP before the trigger: fewer than 2048 samples, the output raster stepping one clock a sample, and the VCD showing only the samples held |
| trace_arm_refused_loss, trace_arm_refused_reset | H3 | an ARM of capture during an input loss and of output during its SOFT_RESET is refused by `trace_arm` and by `vpuctl trace arm` (exit 1), TRACE_STATUS is unchanged, and an ARM after the return or release works |
| trace_capture_clock_loss | H3 | capture armed, its clock stopped (stop cause 3) and returned: indices 0 to 2 invalid in the record, `valid` 0 and `x` on every field in the VCD |
| i2c_script | | a script writes three registers of the chip at 0x2D and reads them back with `expect`, the bench's `i2c` command shows them, and a write to 0x20 is reported as a NACK (and exits 1 from the CLI) |
| errors | | TIMEOUT from a domain in reset, PORT_CLOSED from a memory reset, BAD_ADDRESS from a map with one extra register, NOT_STOPPED from an ARM slipped in ahead of the tool's trace read and BAD_OPCODE from a request replaced by one byte that is no opcode. Each message names the request and the status, and the link stays in step |
| recover_register_write, recover_memory_write, recover_trace_read | H1 | each request cut inside its own packet after 1 byte, inside its header, before its last byte and, for the memory write, inside its words (after 1, 2, 3, 5 and 6 of 7 bytes, 1, 3, 6, 409 and 1030 of 1031, 1, 2, 4 and 5 of 6). A new link and device on the same journal recover: ID reads back, the report line for that number of bytes gives what the zeros completed (register and data, or channel, address and word count), and the repeated request took effect (register, `peek`, or the samples of the first read). Where it can be read, the test also checks what the zeros did: core CONTROL written 0 after 2 bytes, one zero word at A 0 after 1 byte and at B 0xFF0000 after 3. One more register write cut after 4 bytes is recovered by a device opened on the journal, which must leave it empty. The memory write runs with the input lost, so that the zero word in field slot 0 reaches no job |
| cli | | `vpuctl` in a subprocess for id, read, write, dump, mem, load, frame dump, trace and i2c (exit 0), bad input (exit 2) and a missing link (exit 3) |
| cli_standard | F5 | `vpuctl standard` prints the input line that INPUT_LINE gives and 1080p60 out, `vpuctl standard 1080p50` exits 0 and a second `vpuctl standard` shows 1080p50 in use, `read` decodes `family`, `standard` and `code` by name, `standard 1080i50` exits 2, and `standard 1080p60` puts the output back, where the decoder's line is H_TOTAL again |
| full_plane_load | H2 | full size: a 1080p plane and its palette loaded over the link, the plane on and frames checked by the bench. The load time in host clocks is printed against 2,336,000 (39 ms) |
| full_trace_rate | | full size: the four records read out, with the rate of 73,728 bytes over the link time of the four reads, which must be within 5 % of 30 MB/s |

The counter bounds take their periods from the raster and the clocks: a capture line of H_TOTAL clocks and a field of V_TOTAL / 2 lines at 74.25 MHz less the source's 100 ppm drift, an output frame of H_TOTAL / 2 x V_TOTAL clocks at 74.25 MHz, a refresh every 768 memory clocks, a timeout every 1024 host clocks and an I2C bit of ten steps of I2C_DIVIDER clocks at the silicon core clock of 74.25 MHz.

### Results

`make -C tb link-test JOBS=4` passes all 50 cases (25 on each wrapper set) in 70 to 80 s of runs. The trace case reads the four records in 147,644 host clocks at CI size, 29.96 MB/s.

`make host-full` ran both full-size cases side by side in 2 min 0 s:

| Case | Figure | Target |
|---|---|---|
| full_plane_load | 2,395,528 host clocks (39.93 ms), frames checked 1 to 5 with the plane on, no failure | about 2,336,000 (39 ms), 1.025 of it |
| full_trace_rate | 147,644 host clocks (2.461 ms) for the four reads, 29.96 MB/s | 30 MB/s within 5 %, -0.1 % |

The plane load time is reported only. No limit for it is given, so the case fails only on the content.

At the link raster the short source's line is H_ACTIVE + 32 = 80 capture clocks, while the link builds keep H_TOTAL 96 and H_TOTAL_50 116 of the CI raster. Capture therefore reports every input line as of neither family, and `cli_standard` takes its expected input line from INPUT_LINE. The named input formats (1080i60 and the others) are covered only by the host unit tests.

Two findings came from these cases:

- The first run failed `regmap_rw_fields` on both sets with three output frames matching no job. The sweep wrote MATTE while the output still sent matte frames, and the bench judged each such frame by the MATTE of the last reply, while the design takes MATTE at the frame start as the interface document says (`output_path.sv` loads `matte_color` on the clock after `frame_start`). Five writes, one every three frames, failed four frames, each the frame in which a write landed. `output_matte_midframe` keeps that case, and the sweep now waits for a live frame first. The bench keeps each MATTE write with its span since 8a0ce6d, and both cases pass.
- The tool answers a 0xFF 0x03 reply with its out-of-step link error ("register read core.SCRATCH (0x3007): reply opcode 0xff, expected 0x82; the link is out of step, run vpuctl recover"), exit status 3, and not with a DeviceError of status BAD_OPCODE. The tool never sends a byte that is no opcode, so the `errors` case accepts either form as long as the message names the request.

### Checking the cases

Each check was seen to fail once on a planted input, run on the FPGA set from a copy of the runner outside the tree:

| Case | Planted | Failed with |
|---|---|---|
| regmap_reset | DI_GAIN expected one off its reset; the refresh period taken ten times too long; a second counter read required to grow; bit 0 left out of the status fields | `core.DI_GAIN reads 0x000000a0`; `memory.REFRESH_A reads 12, bound 10.2`; `host.TIMEOUTS fell from 0 to 0`; `capture.STATUS reads 0x00000001, outside its fields` |
| regmap_rw_fields | GFX_ALPHA expected to keep bit 8 | `core.GFX_ALPHA wrote 0xffffffff, read 0x000000ff` |
| regmap_ro_writes | an RO write expected to answer BAD_ADDRESS | `host.ID: write answered 0` |
| regmap_bad_addresses | core SCRATCH added to the empty addresses | `read of 0x3007 answered 820000000000` |
| output_matte_midframe | the bench before 8a0ce6d (see above); with the output live first it passed | four frames matching no job |
| soft_reset_* | SCRATCH expected to keep its value | all four, `SCRATCH not 0 after the reset` |
| memory_blocks | one word of the peek expected flipped | `peek A 0xffff00 256 differs` |
| memory_layers | rows expected packed without padding; frames checked expected to grow by 10,000 | `graphics row 1 differs in SDRAM`; `frames checked 0 then 177` |
| frame_dump | one word of the bench's expected frame flipped | `differs in 1 words` |
| trace_units | frame start spacing one clock longer; VCD times 0.1 % late | `spacing {1152}`; `value changes between samples` |
| trace_early_stop | first_valid expected one higher | `first_valid 1345` |
| trace_arm_refused_loss, _reset | no input loss; memory held in place of output | both `no DeviceError raised` |
| trace_capture_clock_loss | index 3 expected invalid; invalid fields expected 0 | `invalid [0, 1, 2]`; `vin_data at invalid index 0 shows x` |
| i2c_script | `read expect 0x53` for 0x52 | `line 12 (read expect 0x53): expected 0x53` |
| errors | no ARM slipped ahead of the trace read; the TIMEOUT message expected to name core.CONTROL | `no DeviceError raised`; `message does not name 'core.CONTROL'` |
| recover_register_write | the zeros' data one off; SCRATCH expected one off; SCRATCH expected at its old value after the recovery at open; the journal expected to hold a line | `report says 'core.CONTROL (0x3000) = 0x00000000'`; `SCRATCH not repeated`; `not repeated by the recovery at open`; `journal not empty` |
| recover_memory_write | word 100 expected flipped; the zero word expected at its old value; two zero words expected | `words not repeated`; `A 0x000000 not 0 (was 0x32803480)`; `report says '1 zero word at A 0x000000'` |
| recover_trace_read | samples expected rotated by one; the report expected to claim a write | `samples read again differ`; `report claims a write` |
| cli | `read NO_SUCH_REGISTER` expected to exit 0; the file read back expected shifted | `exit 2, expected 0`; `mem read file` |
| regmap_standard | the map without `acts` or `power_on_only` on STANDARD; `set_standard` that returns without waiting; the 50 Hz line expected at H_TOTAL; an RTL copy that stores codes 2 and 3 (`!reg_wdata[1]` dropped in `regs_output.sv`) | `not marked acts and power_on_only`; `the tool returned while output STATUS showed standard 0`; `the decoder's line is 116 samples, expected 96`; `STANDARD write of 2 over 1: reads 0` |
| regmap_rw_fields (standard) | the map without `acts` on STANDARD, so the sweep takes it; STANDARD set to 1080p50 ahead of the final check | `output.STANDARD wrote 0xffffffff, read 0x00000000, expected 0x00000003`; `output STATUS shows standard 1, the decoder's line is 116 samples` |
| soft_reset_* (rules) | the map without `power_on_only`; every static register expected to keep its value; an RTL copy whose STANDARD takes the output's soft reset (`por_n` replaced by `rst_n` in `regs_output.sv`) | `output.STANDARD reads 0x00000001 after the reset, reset 0x00000000`; `core.SCRATCH reads 0x00000000` and the same for output; `output STATUS shows standard 0 at the release, 1080p50 was in use` |
| cli_standard | the STATUS value names swapped in the map; `set_standard` that returns without waiting; a `standard` command that writes nothing | `read shows no standard=1080P50`; `output  1080p60 in use, STANDARD 1080p50, change pending at the next frame start`; `output  1080p60 in use, STANDARD 1080p60` |
| full_plane_load, full_trace_rate | run at CI size through `--child`: a row peeked one word off; 31.6 MB/s as the target | `graphics row 0 in SDRAM`; `rate 29.96 MB/s` |

The runner itself failed a case on a bench killed after power-up (`Connection reset by peer`), on `--timeout 3` (`timed out after 3.0 s`), on a binary that exits at once (`bench exited with 1 before it opened its link`), on a missing binary, and on a bench whose own verdict was `CASE link_bench FAIL` with the status checks taken out.

### Not covered

- The FT232H link, since no board is on this machine.
- A cut write of a RAM data register, and so the restore of its address register before the repeat. The cut cases use core SCRATCH, a block on channel B and a trace read.
- The `recover` command of the CLI. Recovery at open is run once through `Device`.
- Several domains held by SOFT_RESET together, and I2C at any divider other than the reset value (0x5B).
- The counters are checked against their bounds at power-up and around the RO writes only, and FW_DROPPED, JOBS_ABANDONED and the error counters stay at 0 there, so their bounds are not reached.
- The field period bound takes V_TOTAL / 2 lines, as the map's events say, and not the link source's own raster.
- The full-size cases check no VCD, and the plane load time has no limit.
## Decisions

- The SAV that ends output line L carries V of line L + 1, as in the reference model.
- A reset of the capture domain restarts `seq` at 0, so a job's fields are looked up by sequence number among the fields that had ended before the job started, newest first.
- The first complete field after a clock return is measured until its last line is in channel A, and must land within 2.0 field periods in 1080i60. For 1080p30 the limit is the specification's 3.9205 field periods, which the case, with its return after a first active line, meets with a margin.
- TIMEOUTS may count one or two for a timed-out write followed by a read, because the second access is refused at once.
- The loss hold resets the capture domain, so capture SCRATCH reads 0 after the clock returns, not the value written before the stop.
- BUS_STATUS may already read 0 right after a timeout to a domain held in reset, because its acknowledge never rose. It must read 0 once the domain answers again.
- A client that sends its pending NEED or REQUEST on the clock of a far-reset pulse must not owe another one, because the pulse comes in the first open clock of the FIFO.
- The underflow case keeps its backlog within one CI blanking and does not start a resynchronization. The output unit suite covers the resynchronization, with a stall over two lines on both of its rasters.
- The check on fields after a memory reset counts from the time the `SOFT_RESET` write is answered, which is after the reset has been asserted. Fields that end in between can never become READY, because the field writer is held in reset.

## Release checks

Three scripts give the release figures for the testbench. Each one writes only under `build/vflow/`, reads the short-frame parameters from this makefile, and exits 0 on a pass, 1 on a failed check and 2 when it cannot run (missing tool or file, unparsed data, crash, timeout).

| Script | Check | Pass when |
|---|---|---|
| `tb/coverage/run.sh` | line coverage of `rtl/` over the CI case set, both wrapper sets | at least 90 % of lines covered |
| `tb/gls/run.sh` | scenarios `i60`, `keys`, `layers`, `tally_short` and `i50_p50_smoke` on the synthesized FPGA netlist | every case of the five scenarios passes |
| `tb/xcheck/run.sh` | four-state run in Icarus on the silicon wrapper set, every clock gate opened | no X or Z on a control output after reset |

### Coverage

Both wrapper sets are built again with `--coverage-line` and run through `run_cases.py`, so the planted-fault run and the extra seeds count as well. The script stops with exit 2 when `i50_p50_smoke` gave no case on either set, so the 50 Hz line lengths and the output standard always count in the figure. The C++ testbench never writes the coverage file, so `tb/coverage/coverage_flush.sv` is bound into `vpu_top` and writes one file per process from its final block. The files are merged with `verilator_coverage` and read by `report.py`.

A line counts as covered when every line and branch point that lists it was hit in at least one instance. The report gives lines, lines hit and the percentage per file, with Verilator's own point figure beside it. Verilator gives points to procedural code only, so files of connections and continuous assignments have none. They are listed and left out of the total: `trace_unit.sv`, the FPGA divider and the FPGA clock gate. A listed file that holds an `always`, `initial` or `final` block and has no point stops the report with exit 2, because its unit has dropped out of the build or out of the count and would otherwise leave the total higher. The uncovered lines go to `build/vflow/coverage/uncovered.txt` and annotated sources to `build/vflow/coverage/annotated/`.

### Netlist smoke test

The netlist comes from `read_slang` and `synth_ecp5 -nowidelut` on `rtl/files_fpga.f` with the CI parameters, as in the flow, and is written with `write_verilog -noattr`. It is simulated with the Yosys ECP5 models (`cells_sim.v`) under the unchanged C++ testbench. `tb/gls/vpu_top.sv` wraps the netlist under the RTL module name. The run differs from the flow netlist in three ways:

- `vpu_ram_dp` is kept as a black box and simulated from its FPGA wrapper source, because the Yosys models give DP16KD only as a black box. The block RAM mapping itself is therefore not simulated.
- The Yosys models have no MULT18X18D, so `tb/gls/MULT18X18D.sv` models it with every register bypassed, which is how `synth_ecp5` places it. An instance with parameters set will fail to build rather than simulate wrongly. The netlist holds 47 of them, 18 with signed operands.
- The job registers and the core and output resets that `probes.py` reads carry `keep` and are brought out as extra netlist ports named `gls_job_*`, since `vpu_top` has probe outputs of its own named `probe_*`. The wrapper returns them to the scopes `probes.py` looks for. A new probe in `probes.py` stops the script until the wrapper and the synthesis step carry it too.

With every layer off, `i60` leaves the keyer and blender multipliers at zero operands, so `keys` and `layers` run beside it. `tally_short` lights the border. `i50_p50_smoke` puts the 116-sample line through capture and the output formatter, and its case must pass as `i60_normal` must. The other tally cases time their latency from the core write and frame start probes, which the netlist does not carry, and `tally_i60` checks that the build carries them, so it cannot pass there. The `$error` assertions of `mem_channel` are absent from a netlist, so `r11_write_grant` passes there without checking anything. The payload window check is switched off there (`+payload_check=off`), because the netlist keeps none of its probes.

### Four-state run

`tb_xcheck.sv` instantiates `vpu_top` from `rtl/files_silicon.f`, whose RAM models start unknown. All six clocks run at their nominal frequencies. `arst_n` is held low for 200 ns and released, and the checks start 1 us later. The video input repeats four interlaced frames of the reference model's moving box, written by `source.cpp`. Each SDRAM bus is answered by a small model in the same file that stores written words and returns them after the read delay, and a word never written reads as 0. Over the USB FIFO the testbench:

1. reads ID, writes the host scratch register and reads it back, arms the four trace units with an empty mask, and starts an I2C write with no target, which ends in a NACK
2. at 60 us, after jobs have run with every layer off, switches on both keys, the graphics plane with palette entry 0 and a character window over the whole frame
3. at 200 us reads the capture, memory and core counters, stops the trace units and reads the two newest samples of each

The run lasts 250 us and is repeated for both power-up phases of the silicon divider, side by side. It runs twice: once with the border never enabled, and once with `+tally`, which lights it on program with the layers at 60 us and writes 0x13 (both, with bit 4 set) at 130 us. The second round also fails unless TALLY_CONTROL reads 3 at the report and two jobs completed after the second write. Besides the signals below, it fails unless every reply byte arrives and is known (fixed bytes must match), a job ran before the layer writes and two after them, the last one a full job, and the I2C write finished with I2C_ERRORS above 0. So every clock gate of the design opens at least once while the outputs are checked.

| Signals | Sampled on | From |
|---|---|---|
| `sd?_cs_n`, `ras_n`, `cas_n`, `we_n`, `cke`, `dq_oe`, `dqm` | `mem_clk` | 1 us after release |
| `usb_rd_n`, `usb_wr_n`, `usb_oe_n`, `usb_d_oe`, `i2c_scl_oe`, `i2c_sda_oe` | `host_clk` | 1 us after release |
| `vout_clk` | `vout_clk` | 1 us after release |
| `vout_pix0`, `vout_pix1` | `vout_clk` | first frame start after that |

A pair outside the character window still reads a cell, and the blender multiplies that cell's colour by an alpha of 0. In silicon the product is 0 whatever the RAM holds, but a four-state simulator keeps it unknown when the cell was never written, so the window covers the whole frame.

Icarus 13 cannot elaborate three constructs that Verilator and Yosys accept: a select inside an element of a packed two-dimensional array picked by a variable (`host_top.sv`), a conditional between two enum values assigned to an enum (`host_top.sv`, `vpu_reg_slave.sv`), and a whole unpacked array assigned in one statement. It also evaluates a continuous assignment that calls a function only when an argument changes, never when a module variable read inside the function does (`deint_reader.sv` had such a call until its counts became arguments). `icarus_compat.py` rewrites all four into build copies with the same meaning, using shifts, a cast, element loops and `always_comb`, and the script prints every file it rewrote.

### Results

| Check | Result | Run time with `JOBS=3` |
|---|---|---|
| Line coverage | 96.1 % (3352 of 3488 lines), 507 case results | 4 min |
| Netlist smoke test | 23 of 23 cases passed: `i60` 5, `keys` 9, `layers` 6, `tally_short` 3 | 6 to 7 min with `JOBS=4` (synthesis 1.5 to 2 min, build 3.5 to 4.5 min, runs 34 to 41 s); 12 to 17 min before, with `JOBS=3` |
| Four-state run | 334,673 and 334,671 samples, none unknown, 11 jobs, 16 output frame starts, in both rounds (border never enabled, border lit) | 6 min |

No file is below 80 %. The lowest are `i2c_master.sv` (83.3 %), `output_frame_reader.sv` (87.0 %), `gfx_layer.sv` (87.1 %) and `host_top.sv` (89.6 %). In the coverage build every scenario run with `+seed=3` fails at 0 us on the port bridge's head assertion (46 of the 507 case results), while the plain build passes `i60` at that seed. The instrumented model draws other random power-up values, and the assertion reads flops before the power-up reset reaches them. Those runs still count towards the figure. Each check was also run once on a bad input and failed as it should:

- coverage: a merged file with a garbled line (exit 2), the data of a single run at 80.7 % (exit 1), and merged data without the points of `i2c_master.sv` (exit 2)
- netlist: a copy of `output_formatter.sv` with the blanking level off by one code gave 3 failed cases (exit 1), and a multiplier model with product bit 0 held at 0 failed 7 of the 9 `keys` cases while `i60` and `layers` passed (exit 1)
- four-state: a copy of `host_top.sv` without the reset of `usb_oe_n` gave 121 unknown samples in each phase, and a copy of `i2c_master.sv` without the reset of `sda_oe` 264 (exit 1). `keyer_blender.sv` of c5de57f, which still multiplied the unknown colour of a disabled layer by 0, gave 2,640 (exit 1). A copy of `keyer_blender.sv` whose mix stage trusts the border generator's flag alone, the fault of review row T1, gave 7,392 in each phase of the round with the border never enabled, and the design before the tally registers failed the lit round on BAD_ADDRESS replies (exit 1).
- tally and loss cases: the same copy of `keyer_blender.sv` failed `tally_gate_close_last_pair` on the silicon set. A `tally_regs.sv` that resets the state to program failed `tally_F_registers` and `tally_core_reset_midjob`. A bench copy that no longer counts tally writes as layer writes flagged the loss job at the return, one with its latency bound cut by 17 us failed the latency checks, and the design before loss jobs failed every check of `tally_loss_1080i60`.

A multiplier model that ignores SIGNEDA and SIGNEDB passes every case. Each product the design keeps lies in the low bits, which do not depend on how the operands are signed, so the netlist run cannot check that part of the model.
