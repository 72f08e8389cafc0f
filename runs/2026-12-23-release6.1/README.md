# Release 6.1 runs

Release 6.1 is commit aaabd49. It mends three faults of release 6.0 (I2C bus
recovery after a core reset inside a read, a line error from a TRS with bad
protection bits in an active line, and a trace record overwritten after a
capture clock stop too short for a loss hold). Every run below was made on
it in one clean clone with an empty build folder. `.ci/run` ran first and
then `make release` in the same clone, with the full-size record named for
this release:

```
env -i PATH=$PATH bash .ci/run
RUN_NAME=release6.1-fullsize make release
```

CI passed in 669 s (11 min 9 s), the apt step included, on an otherwise
idle machine. `make release` ran `make ci` again and then the release
targets with `-j4`. It ended with status 0 after 2,854 s (48 min). The files
that changed in the clone are `runs/model/results.txt`, which `make model`
writes, and the new `runs/2026-12-23-release6.1-fullsize`, both committed
with these records.

## The faults and their cases

Each case was run on the RTL of release 6.0 (the specification commit
49e4d96, whose RTL is that of 5e830b1) and on the fix, on both wrapper sets.

| Fault | Case | Release 6.0 RTL | Release 6.1 |
|---|---|---|---|
| START after a core reset in the SCL high phase of a read bit | `i2c_core_reset_in_read`, `_core74` | `I2C_STATUS 0x00000010 after the START, expected 0x46`, I2C_ERRORS +1, no STOP or START at the chip | status 0x46, one STOP and one START at the chip, tSU;STO 7.96 us, tBUF 23.85 us at 54 MHz |
| TRS with P0 inverted on the Y EAV of an active line | `trs_bad_eav_in_field` | `LINE_ERRORS 1, counted 0` | TRS +1, FIELD +1, LINE +0, later fields shown |
| capture clock stop declared by the trace host, shorter than loss detection | `trace_capture_short_stop`, `_triggered`, and both at 74.25 MHz | `1646 samples of indices 3 to 2047 are not the probe words before the stop` | 0 of 2045 samples differ, status held, a new ARM records |

The unit suites carry the same faults: I2C `core_reset_in_read_byte` and the
recovery cases rewritten to the STOP attempts (6 cases failed on the old
RTL), capture `bad EAV on a middle, the first and the last active line` (9
checks failed), trace `clock_return_without_reset` and
`rearm_after_declared_stop` (8 checks failed). The reference capture had the
line fault as well, and `capture_trs_error`, `capture_trs_error_pads_short_line`
and `capture_field_ends_at_valid_eav` fail on the old model. `tb/line_plants.sh`
gained an RTL and a reference copy that leave the line open at a bad TRS,
both caught.

## CI

| Step | Result |
|---|---|
| lint, both file lists | clean |
| reference model | 79 passed, 0 failed |
| host tool unit tests and map check | 127 tests OK, 3 generated files agree with the map (125 registers) |
| top-level testbench, both wrapper sets | 1,578 passed, 0 failed; `release_frames` 4,846 of 4,890 job frames of release 1.0 found and equal |
| host tool against the design over the link, both wrapper sets at 48 x 16 | 50 passed, 0 failed; the link smoke client passed on both link builds |
| unit suites named by the fault table | compositor 228, trace 128, I2C 87, all passing |
| checks on seed 1 | `check_constraints`, `check_clocks`, `check_crossings` 276 crossings, 0 merged marked flops, the merged-flop case |
| planted faults | 13 of 13 caught |

The 44 job frames of release 1.0 that are not found are still those of
`trs_and_line_errors`, whose TRS faults are all on SAVs, where no line is
open, so the line fix does not change them.

## Full size

| Run | Result |
|---|---|
| `make fullsize`, four seeds | every seed routed with timing met and packed; capture 116.0 to 126.0, core 66.3 to 73.6, memory 153.5 to 166.2, output 100.1 to 103.8, host 72.7 to 75.6 MHz |
| skew report | worst setup with skew 0.768 ns (seed 3, memory), worst hold with skew 0.172 ns (seeds 1 and 2, host side of the capture trace unit's ring read) |
| crossing report | 276 crossings on each seed (the four trace clock-stop flags are new), 0 merged marked flops |
| gate report | 15 enable registers, 7,171 loads, worst slack 1.083 ns (seed 3) |
| use | 29,081 LUT4 and carry halves, 27,939 flip-flops, 78 DP16KD, 47 MULT18X18D, 174 I/O |

Against release 6.0 the placement moved everywhere. The host clock fell
from 77.5 to 82.0 MHz to 72.7 to 75.6 MHz, on a path inside the USB
bridge's FIFOs that the fixes do not touch, and the memory clock rose from
141.3 to 155.7 MHz to 153.5 to 166.2 MHz.

## Simulations and other release targets

| Run | Result |
|---|---|
| `sim-full` | the eight pairings give the same figures as release 6.0 (core 40.78, 30.00, 42.23 and 25.00 frames/s, channel B 417.0 to 311.0 MB/s, 0 underflows and overflows, every output line, FRAMES_DROPPED 0); losses relock in 1.480 (1080i60), 1.478 and 1.959 (1080i50) field periods with 0 lines dropped; the seven starvation runs pass |
| `host-full` | 1080p plane load 2,395,528 host clocks (39.93 ms), trace readout 29.96 MB/s |
| `unit-full` | infra 262, capture 251, memory 72, ownership 12, output 40, deinterlacer 4371, compositor 228, trace 128, I2C 87, all passing |
| `model` | `fifo_clear` pass (1,260,917 states, 27 s), `fifo_clear_liveness` pass (554,883 states, 89 s), the ring and triple-buffer runs pass, 22 runs give their expected counterexample |
| `plants` | `release_plants`, `loss_plants`, `payload_plant`, `standard_plants` and `line_plants` each exit 0, every planted copy caught |
| `coverage` | 96.7 % (3674 of 3801 lines) |
| `gls` | 24 cases pass on the netlist |
| `xcheck` | pass |
| `quality` | same table as release 5.0 and 6.0 |
| `ooc` | every unit a third above its clock: capture 137.0 MHz against 99, output 123.0 against 99, deinterlacer 90.7 to 97.6 against 72, field writer group 184.6 to 185.9 against 180, host 116.8 to 122.8 against 80 |
| `budget` | graphics 1,625 against 1,646, keyer and blender 1,913 against 2,058 LUT4 and carry halves |

## Growth against release 6.0

From `make unit-use` (each module mapped alone, compared with release 5.0 in
`fpga/unit_use_release5.tsv`) beside the release 6.0 run:

| Block | LUT4 and carry halves | Flip-flops |
|---|---|---|
| `capture_rx` (line closed at a bad TRS) | 417 to 438 (+21) | 250 (+0) |
| `i2c_master` (STOP attempts, sample flop removed) | 347 to 361 (+14) | 131 to 130 (-1) |
| `trace_unit`, four units (clock-stop flag, synchronizer and edge) | 1,860 to 1,880 (+20) | 3,076 to 3,088 (+12) |
| whole design, this run | 28,903 to 28,942 (+39) | 28,900 to 28,911 (+11) |

`host_top` went from 1,596 to 1,580 LUT4 and carry halves (-16) with
unchanged RTL, the spread of mapping one module at a time. Out of context `capture_rx` went from 420 to 435 LUT4 and
carry halves and `trace_unit` from 458 to 459 and 769 to 772 flops. The
flattened full-size design went from 29,094 to 29,081 LUT4 and carry halves
(-13) and from 27,928 to 27,939 flip-flops (+11).

## Not run

The full-size simulations ran on the FPGA wrapper set at seed 1 only. The
FT232H link was not run, because no board is on this machine. No case
returns the capture clock in the narrow window just before the trace host's
declaration (see Known issues in the README).
