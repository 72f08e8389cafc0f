# Top-level testbench

The testbench drives `vpu_top` from C++ under Verilator. It generates the six clocks and the reset pin, feeds a BT.1120 source, answers on both SDRAM buses and on the USB FIFO, and decodes the output port. Expected pictures come from the reference model in `ref/`. Everything is checked against the specification and the interface document, never against the RTL.

## Running

```
make -C tb test     # both wrapper sets, short frames, every case
make -C tb full     # 1920 x 1080 in a 2200 x 1125 raster, full SDRAM timing, outside CI
```

`make test` builds `build/tb/silicon` from `rtl/files_silicon.f` and `build/tb/fpga` from `rtl/files_fpga.f`, runs every scenario on both, runs the silicon set again with two more clock phase seeds (`+seed=2`, `+seed=3`), and prints one line per case and a last line `N passed, M failed`. It exits non-zero on a failed case, a failed build, a crash or a timeout. Logs are kept in `build/tb/runs/`. A single scenario runs as

```
build/tb/silicon/Vvpu_top +scenario=i60 +div_phase=0 +verbose
```

The CI parameters are H_ACTIVE 64, V_ACTIVE 16, H_TOTAL 96, V_TOTAL 24, V_START 5, INIT_CYCLES 200, REFRESH_CYCLES 1000, LOSS_CYCLES 128, RETURN_CYCLES 256 and REG_TIMEOUT 1024. The input raster is the reference model's short raster, 96 samples a line with 26 lines (interlaced) or 24 lines (progressive), so the output frame period of 1152 clocks is close to one input field.

## Models

| Model | File | Checks |
|---|---|---|
| Clocks | `bench.h` | capture 74.25 MHz with drift up to 100 ppm and stop, core 54 MHz or as the case sets, memory 135 MHz, output 148.5 MHz with the edge-aligned 74.25 MHz, host 60 MHz |
| BT.1120 source | `video_source.h` | EAV, LN, CRC, SAV, F and V as in the reference raster; TRS protection faults, short and long lines |
| SDRAM, one for each channel | `sdram_model.h` | tRCD, tRP, tRAS, tRC, tWR, tRFC, tMRD, CAS latency 3, refresh gap of at most 1054 clocks, power-up wait and init sequence, mode word 0x030, bank state, DQ contention |
| USB FIFO | `usb_fifo.h` | oe_n a clock before rd_n, one idle clock at each bus turnaround, no contention |
| Output decoder | `video_decoder.h` | raster, EAV and SAV with XYZ, line numbers, CRC on Y and C, blanking levels, reserved codes in active video |

Uninitialised SDRAM words read as a hash of their address, so history or pictures used before they are written show up as wrong output.

## Expected frames

The testbench feeds every sample it sends into its own `vpu_ref::Capture` and keeps the fields it returns, tagged with a capture epoch that advances on every capture reset the testbench causes. When the core controller pulses `job_start`, the testbench reads `job_mode`, `job_parity`, `job_hist_valid`, `job_f0_seq`, `job_f1_seq`, `job_f2_seq` and `job_buf_base`, finds the newest field with each sequence number that had ended by then, and runs `vpu_ref::deinterlace` on them. `probes.py` finds the scope of these signals in the generated header.

Every output frame must equal the frame of one job, in job order. A repeat is the same job again, and a skipped job is counted as dropped. The matte is accepted before the first job frame after an output reset and while the input is lost with `LOSS_MATTE` set. Black words are accepted only as the formatter's underflow pattern (black inserted, the rest of the line shifted), and only in the two frames after a memory reset. The design's counters are read at mid-frame and compared with these counts.

The history valid flags follow the specification's rules in the testbench. They are cleared by core and memory resets, input loss, a bypass job and a new capture epoch in F0, and set by a full job. A flag that differs from `job_hist_valid` is a failure unless a clearing event lies within 3 us of the job start.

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
| reg_timeout_X | reg_timeout | TIMEOUT to a domain in reset, and the write never takes effect |
| loss_midline/midfield_i60/p30 | loss_* | capture clock stop and return, first complete field in SDRAM in field periods |
| mem_reset_burst_a/b | mem_burst_a/b | memory reset inside a burst on each channel, host access at release |
| trs_and_line_errors | trs | TRS protection faults, short and long lines, capture counters |
| wrapper_equivalence_phase0/1 | i60 on both sets | output sample hash over 60 frames, silicon divider in both phases |

Each scenario fails its cases on any model or decoder error, and on any `$error` from the design. A timed-out wait, a missing binary, a crash or a run without case lines is a failed case.

## Checking the checks

`planted_decoder_fault_caught` runs the p30 scenario with `+plant_decoder_fault`, which flips one luma bit of one active sample in frame 8 before the decoder sees it. The case passes only if that run fails with a CRC error on Y and a frame that matches no job. The report of such a run reads

```
FAIL 145.273 us: output line 8: CRC on Y
FAIL 155.617 us: output frame 8 (line 1 at 140.102 us) matches no job in order; closest job 3 (last shown 2)
     differs in 1 words, first row 3 word 0: got 1806c1a19c want 1906c1a19c
```

## Full-size run

`make full` builds the FPGA wrapper set at 1920 x 1080 in a 2200 x 1125 raster with INIT_CYCLES 13500, runs five 1080i60 field periods and reports the core's processed frames per second (from the job starts after the first), the output underflows and the capture overflows. The SDRAM models keep the 1054-clock refresh limit at full size, where bursts are 256 words long.

## Decisions

- The SAV that ends output line L carries V of line L + 1, as in the reference model.
- A reset of the capture domain restarts `seq` at 0, so a job's fields are looked up by sequence number among the fields that had ended before the job started, newest first.
- The first complete field after a clock return is measured until its last line is in channel A, and must land within 2.0 field periods in 1080i60. For 1080p30 the limit is the specification's 3.96 field periods.
- TIMEOUTS may count one or two for a timed-out write followed by a read, because the second access is refused at once.
