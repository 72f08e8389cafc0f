# Release 4.0 runs

Every run here was made on commit cd9e661 in one clean clone with an empty
build folder and nothing else running on the machine. `.ci/run` ran first,
alone, and then `make release` in the same clone, with the full-size record
named for this release:

```
env -i PATH=$PATH bash .ci/run
RUN_NAME=release4-fullsize make release
```

CI passed in 557 s (9 min 17 s), the apt step included. `make release` ran
`make ci` again, which found every stage built and ran the tests again, and
then the release targets with `-j4`, `host-full` among them. It ended with
status 0 after 1,218 s. The files that changed in the clone are
`runs/model/results.txt`, which `make model` writes, and the new
`runs/2026-12-22-release4-fullsize`, both committed with these records.

The RTL is that of release 3.0 except for the register names of
`tally_regs` (no logic change). The renamed nets give synthesis and the
placer another start, so the full-size figures move within the spread of
earlier releases: 28,652 LUT4 and carry halves against 28,666.

## What went wrong in the run

`sim-full` and `host-full` both build `build/tb/full/Vvpu_top`, and under
`make -j4` two makes built it at once, each removing the other's objects.
The `host-full` build failed on a vanished precompiled header, which its
recipe ignores, and its cases then ran on the binary that `sim-full`
finished, so both passed on one complete build. The log shows it:

```
cc1plus: error: one or more PCH files were found, but they were invalid
make[2]: [Makefile:76: link-full] Error 2 (ignored)
CASE full/full_trace_rate PASS four reads 147644 host clocks (2.461 ms), 29.96 MB/s against 30 MB/s (-0.1 %)
CASE full/full_plane_load PASS plane load 2395528 host clocks (39.93 ms) against 2336000 (1.025 of it), frames checked 1 to 5
```

The commit after the release builds the binary once in a `full-build`
target ahead of both. `make -n -j4 sim-full host-full` then plans no
rebuild. The release run was not repeated with it.

## CI

| Step | Result |
|---|---|
| lint, both file lists | clean |
| reference model | 70 passed, 0 failed |
| host tool unit tests and map check | 94 tests OK, 3 generated files agree with the map (123 registers) |
| top-level testbench, both wrapper sets | 877 passed, 0 failed, `release_frames` 4,890 of 4,890 job frames of release 1.0 equal |
| host tool against the design over the link, both wrapper sets at 48 x 16 | 46 passed, 0 failed |
| unit suites named by the fault table | compositor 228, trace 112, I2C 78, all passing |
| checks on seed 1 | `check_constraints`, `check_clocks` 28,084 clock pins and 15 gate enables, `check_crossings` 261 crossings |
| planted faults | 12 of 12 caught, row 7 (dropped synchronizer stage) last at 548 s |

## Simulations

| Run | Result |
|---|---|
| `make unit-full` | infra 184, capture 227, memory 72, ownership 12, output 26, deinterlacer 4371, compositor 228, trace 112, I2C 78, all passing |
| `full_1080i60`, one second, every layer on, border on program | 40.79 processed frames a second, 0 underflows, 0 overflows |
| `full_1080p30`, one second, border on preview | 30.00 processed frames a second, 0 underflows, 0 overflows |
| `full_loss_1080i60` | preview shown by loss job 6 33.1 ms after its write against 57.8 ms; relock 1.480 field periods; 19,125 of 19,125 output lines, 0 dropped |
| `full_starve_midframe`, `full_starve_frame_start` | as release 1.0, restart rows 433, 436 and 3, 7,875 and 11,250 lines without error |
| `make host-full`, 1080p plane load over the link | 2,395,528 host clocks (39.93 ms) against about 39 ms; the bench's model compared 4 composed frames with the plane on, no failure |
| `make host-full`, four trace records read out | 147,644 host clocks for 73,728 bytes, 29.96 MB/s against the 30 MB/s reply limit (-0.1 %) |
| coverage | 96.4 % of lines (3597 of 3733) |
| `make gls` | 23 cases on the netlist, `tally_short` among them |
| `make xcheck` | 0 unknown samples in all four rounds |
| `make model` | 3 pass, 7 give their expected counterexample |
| `make quality` | as release 1.0: pan 19.84 dB Y, rotating line 36.38, static and chroma edge exact |

## Out of context

```
== deint      seed 1 90.7, seed 2 97.6, seed 3 97.5 MHz (target 72.0)
== compositor 119.4 MHz (target 72.0)
== fieldwriter seed 1 181.5, seed 2 187.1, seed 3 185.8 MHz (target 180.0)
== mem        255.9 MHz (target 180.0)
== capture    157.5 MHz (target 99.0)
== output     115.3 MHz (target 99.0)
== host       122.8, 116.8, 121.7 MHz (target 80.0)
== trace      196.7 to 201.5 MHz at every domain's target
graphics LUT: 1625 against 1646 (within)
keyer_blender LUT: 1913 against 2058 (within)
keyer_blender MULT18X18D: 21 against 23 (within)
```

## Full size

Four seeds side by side, every clock met with hold on each, every seed
packed. The record is `runs/2026-12-22-release4-fullsize`.

| Clock | Target (MHz) | Release 3.0 | Release 4.0 |
|---|---|---|---|
| capture | 74.25 | 116.0 to 127.1 | 122.5 to 130.2 |
| core | 54 | 67.9 to 75.1 | 67.0 to 77.7 |
| memory | 135 | 145.7 to 158.8 | 145.3 to 149.4 |
| output | 74.25 | 94.4 to 101.3 | 89.6 to 97.4 |
| host | 60 | 74.7 to 76.9 | 72.1 to 76.3 |

| Figure | Release 3.0 | Release 4.0 |
|---|---|---|
| worst setup and hold with clock skew | 0.533, 0.183 ns | 0.400 (seed 2), 0.257 ns |
| crossings, each seed | 261 | 261 |
| gate enables, loads, worst slack | 15, 7,177, 1.078 ns | 15, 7,174, 1.076 ns (seed 2) |
| LUT4 and carry halves | 28,666 | 28,652 |
| TRELLIS_FF | 27,621 | 27,621 |
| DP16KD, MULT18X18D, I/O | 78, 47, 174 | 78, 47, 174 |

The I/O budgets of `fpga/README.md` were refreshed from the four skew
reports of this run after it ended. Every margin stays positive. The
video-in hold is 0.790 ns on seed 1, its worst, and the memory setup slack
with skew 0.400 ns on seed 2.

Not run here: a second clean clone, the FT232H link of the host tool (no
board on this machine).
