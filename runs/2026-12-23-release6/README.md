# Release 6.0 runs

Release 6.0 is commit 5e830b1. Every run below was made on it in one clean
clone with an empty build folder. `.ci/run` ran first and then `make
release` in the same clone, with the full-size record named for this
release:

```
env -i PATH=$PATH bash .ci/run
RUN_NAME=release6-fullsize make release
```

CI passed in 577 s (9 min 37 s), the apt step included, on an otherwise
idle machine. `make release` ran `make ci` again and then the release
targets with `-j4`. It ended with status 0 after 2,878 s (48 min). The files
that changed in the clone are `runs/model/results.txt`, which `make model`
writes, and the new `runs/2026-12-23-release6-fullsize`, both committed with
these records.

The full-size simulations started about 20 minutes into `make release`:
their binary was still compiling when make handed out the first job slots,
so the shorter targets took them, and the 13 runs of `sim-full` then ran side
by side in about 33 minutes.

## CI

| Step | Result |
|---|---|
| lint, both file lists | clean |
| reference model | 77 passed, 0 failed |
| host tool unit tests and map check | 127 tests OK, 3 generated files agree with the map (125 registers) |
| top-level testbench, both wrapper sets | 1,524 passed, 0 failed; `release_frames` 4,846 of 4,890 job frames of release 1.0 found and equal |
| host tool against the design over the link, both wrapper sets at 48 x 16 | 50 passed, 0 failed; the link smoke client passed on both link builds |
| unit suites named by the fault table | compositor 228, trace 112, I2C 78, all passing |
| checks on seed 1 | `check_constraints` 174 port bits, `check_clocks` 28,391 clock pins and 15 gate enables, `check_crossings` 272 crossings, 0 merged marked flops, the merged-flop case |
| planted faults | 13 of 13 caught |

The 44 job frames of release 1.0 that are not found all belong to
`trs_and_line_errors` (11 of 21 on each of its four sets), whose short and
long line injections now end their fields in error by the 50 Hz field rule.
Every frame that is found is equal.

## Full size

| Run | Result |
|---|---|
| `make fullsize`, four seeds | every seed routed with timing met and packed; capture 105.3 to 117.1, core 62.0 to 71.4, memory 141.3 to 155.7, output 92.4 to 101.8, host 77.5 to 82.0 MHz |
| skew report | worst setup with skew 0.319 ns (seed 4, memory), worst hold 0.257 ns (capture, every seed) |
| crossing report | 272 crossings on each seed, 0 merged marked flops |
| gate report | 15 enable registers, 7,173 loads, worst slack 1.952 ns (seed 2) |
| use | 29,094 LUT4 and carry halves, 27,928 flip-flops, 78 DP16KD, 47 MULT18X18D, 174 I/O |

## The eight pairings at full size

One second of each pairing, every layer on, FPGA wrapper set, seed 1
(`make sim-full`). The core rate counts the job starts after the first.
Channel B's load counts the READ and WRITE commands of the channel B SDRAM
model at four bytes a word over the measurement window. Unprocessed fields
are the gaps between the F0 sequence numbers of consecutive jobs (frames for
the progressive inputs).

| Input | Output | Core, frames/s | Channel B, MB/s | Unprocessed | Shown, repeated, dropped | Output lines |
|---|---|---|---|---|---|---|
| 1080i60 | 1080p60 | 40.78 | 417.0 | 19 of 58 fields | 38, 19, 0 | 64,125 of 64,125 |
| 1080p30 | 1080p60 | 30.00 | 373.2 | 0 of 28 frames | 28, 28, 0 | 63,000 of 63,000 |
| 1080i50 | 1080p60 | 42.23 | 423.2 | 7 of 47 fields | 40, 17, 0 | 64,125 of 64,125 |
| 1080p25 | 1080p60 | 25.00 | 354.1 | 0 of 23 frames | 23, 33, 0 | 63,000 of 63,000 |
| 1080i60 | 1080p50 | 40.78 | 375.6 | 19 of 58 fields | 38, 10, 0 | 54,000 of 54,000 |
| 1080p30 | 1080p50 | 30.00 | 332.4 | 0 of 28 frames | 28, 19, 0 | 52,875 of 52,875 |
| 1080i50 | 1080p50 | 42.23 | 381.6 | 7 of 47 fields | 40, 7, 0 | 52,875 of 52,875 |
| 1080p25 | 1080p50 | 25.00 | 311.0 | 0 of 23 frames | 23, 23, 0 | 51,750 of 51,750 |

Every pairing ran with 0 underflows, 0 capture overflows, no error counter
moving in steady state and FRAMES_DROPPED at 0 from power-on. The
specification derives 43.87 frames a second from 1080i50 as channel A's
limit; the run gives 42.23 (96 %), as 1080i60 gives 40.78 against its own
limit.

```
CASE full_1080i60 PASS core 40.78 frames/s over 42 jobs, channel B 417.0 MB/s, fields unprocessed 19 of 58, shown 38, repeated 19, dropped 0, underflows 0, overflows 0, lines 64125 of 64125
CASE full_1080i50_1080p50 PASS core 42.23 frames/s over 43 jobs, channel B 381.6 MB/s, fields unprocessed 7 of 47, shown 40, repeated 7, dropped 0, underflows 0, overflows 0, lines 52875 of 52875
CASE full_1080p25_1080p60 PASS core 25.00 frames/s over 25 jobs, channel B 354.1 MB/s, frames unprocessed 0 of 23, shown 23, repeated 33, dropped 0, underflows 0, overflows 0, lines 63000 of 63000
```

## Input losses at full size

| Run | Relock to the first complete field | To the first output frame from it | Output lines | Tally preview shown |
|---|---|---|---|---|
| 1080i60, mid-field return | 1.480 field periods | 3.483 | 19,125, 0 dropped | 33.1 ms after its write |
| 1080i50, mid-field return | 1.478 field periods | 3.149 | 21,375, 0 dropped | 19.6 ms after its write |
| 1080i50, return just after a field's first active line | 1.959 field periods | 3.462 | 22,500, 0 dropped | 19.6 ms after its write |

The last case is the specification's worst 1080i50 return, for which it
derives 1.96 field periods.

## Simulations and other release targets

| Run | Result |
|---|---|
| `sim-full` | the eight pairings and three losses above, six starvations pass; payload windows checked in each run |
| `host-full` | 1080p plane load 2,395,528 host clocks (39.93 ms), trace readout 29.96 MB/s |
| `unit-full` | infra 262, capture 242, memory 72, ownership 12, output 40, deinterlacer 4371, compositor 228, trace 112, I2C 78, all passing |
| `model` | `fifo_clear` pass (1,260,917 states, 28 s), `fifo_clear_liveness` pass (554,883 states, 91 s), the ring and triple-buffer runs pass, 22 runs give their expected counterexample |
| `plants` | `release_plants`, `loss_plants`, `payload_plant`, `standard_plants` and `line_plants` each exit 0, every planted copy caught |
| `coverage` | 96.5 % (3671 of 3806 lines) |
| `gls` | 24 cases pass on the netlist, `i50_p50_smoke` among them |
| `xcheck` | pass |
| `quality` | same table as release 5.0 |
| `ooc` | every unit a third above its clock: capture 139.7 MHz against 99 (157.5 in release 5.0), output 123.0 against 99 (115.3), deinterlacer 90.7 to 97.6 against 72, field writer group 184.6 to 185.9 against 180 |
| `budget` | graphics 1,625 against 1,646, keyer and blender 1,913 against 2,058 LUT4 and carry halves |

## Growth against release 5.0

`make unit-use` synthesizes the full-size design without flattening, so each
block's LUTs and flops stay its own, and compares with the same run on
release 5.0 (`fpga/unit_use_release5.tsv`). The blocks whose RTL changed:

| Block | LUT4 and carry halves | Flip-flops |
|---|---|---|
| `regs_capture` (INPUT_LINE read) | 398 to 447 (+49) | 225 (+0) |
| `capture_rx` (line measurement, field rule) | 414 to 417 (+3) | 210 to 250 (+40) |
| `regs_output` (STANDARD) | 383 to 389 (+6) | 250 to 251 (+1) |
| `output_path` (formatter's run-time raster) | 760 to 762 (+2) | 333 to 335 (+2) |
| whole design, this run | 28,822 to 28,903 (+81) | 28,857 to 28,900 (+43) |

Three blocks whose RTL did not change moved as well (`deint` +9,
`host_top` +10, `compositor` +2 LUT4), which is the spread of mapping one
module at a time. Out of context, `capture_rx` grew from 412 to 420 LUT4 and
carry halves (+8) and from 210 to 250 flops, and `output_path` from 752 to
754 (+2) and 333 to 335; the other units are unchanged
(`fpga/ooc_use_release5.tsv`). The flattened full-size design went from
29,065 to 29,094 LUT4 and carry halves (+29) and from 27,885 to 27,928
flip-flops (+43). The mission sets no budget for this change.

## Not run

The full-size simulations ran on the FPGA wrapper set at seed 1 only. The
FT232H link was not run, because no board is on this machine.
