# Release 2.0 runs

Every run here was made on commit b5ac67e in one clean clone with an empty
build folder and nothing else running on the machine. `.ci/run` ran first,
alone, and then the rest of `make release` in the same clone, with the
full-size record named for this release:

```
env -i PATH=$PATH bash .ci/run
RUN_NAME=release2-fullsize make -k -j4 fullsize sim-full unit-full model quality coverage gls xcheck ooc budget
```

CI passed in 908 s (15 min 8 s). The second make ran for 2040 s and ended
with status 2, because `make budget` fails on the graphics unit, a listed
miss. Every other target passed. The files that changed in the clone are
`runs/model/results.txt`, which `make model` writes, and the new
`runs/2026-12-22-release2-fullsize`, both committed with these records. The
full-size record names its commit without local changes, although `make
model` was rewriting its results beside it.

An earlier run of the same procedure on a00bbf9 found the loss-job logic too
large (`runs/2026-12-22-loss-job-cost`), and this run replaced it.

## CI

| Step | Result |
|---|---|
| lint, both file lists | clean |
| reference model | 66 passed, 0 failed |
| top-level testbench, both wrapper sets | 656 passed, 0 failed, `release_frames` 4,890 of 4,890 job frames of release 1.0 equal |
| unit suites named by the fault table | compositor 222, trace 112, I2C 78, all passing |
| checks on seed 1 | `check_constraints` 174 port bits and 9 clocks, `check_clocks` 28,221 clock pins and 15 gate enables, `check_crossings` 260 crossings |
| planted faults | 12 of 12 caught, the tally row by the compositor suite in 183 s, row 7 (dropped synchronizer stage) last at 888 s |

## Simulations

| Run | Result |
|---|---|
| `make unit-full` | infra 184, capture 227, memory 72, ownership 12, output 26, deinterlacer 4371, compositor 222, trace 112, I2C 78, all passing |
| `full_1080i60`, one second, every layer on, border on program | 40.79 processed frames a second, 0 underflows, 0 overflows |
| `full_1080p30`, one second, border on preview | 30.00 processed frames a second, 0 underflows, 0 overflows |
| `full_loss_1080i60` | preview written 58.3 ms into the loss, shown by loss job 6 after 33.1 ms against 55.8 ms; relock 1.480 field periods to the first complete field, 3.483 to the first output frame from it; 19,125 of 19,125 output lines, 0 dropped, 0 line errors |
| `full_starve_midframe`, `full_starve_frame_start` | as release 1.0, restart rows 433, 436 and 3, 7,875 and 11,250 lines without error |
| coverage | 96.4 % of lines (3610 of 3744), `tally_regs.sv` and `tally_border.sv` 100 % |
| `make gls` | 20 cases on the netlist |
| `make xcheck` | 0 unknown samples in all four rounds (border never enabled and lit, both divider phases), 334,673 and 334,671 samples a round |
| `make model` | 3 pass, 7 give their expected counterexample, `ring_loss_index_only` among them |
| `make quality` | as release 1.0: pan 19.84 dB Y, rotating line 36.38, intra thin line 44.85 |

## Out of context

```
== deint      seed 1 90.7, seed 2 97.6, seed 3 97.5 MHz (target 72.0)
== compositor 122.5 MHz (target 72.0)
== fieldwriter seed 1 181.5, seed 2 185.6, seed 3 185.4 MHz (target 180.0)
== mem        255.9 MHz (target 180.0)
== capture    157.5 MHz (target 99.0)
== output     124.6 MHz (target 99.0)
== host       122.8, 116.8, 121.7 MHz (target 80.0)
== trace      196.7 to 201.5 MHz at every domain's target
graphics LUT: 1749 against 1646 (OVER)
keyer_blender LUT: 1918 against 2058 (within)
budget not met
```

## Full size

Four seeds side by side, every clock met with hold on each, every seed
packed. The record is `runs/2026-12-22-release2-fullsize`.

| Clock | Target (MHz) | Release 1.0 | Release 2.0 |
|---|---|---|---|
| capture | 74.25 | 115.5 to 118.6 | 120.3 to 126.0 |
| core | 54 | 66.3 to 75.5 | 68.4 to 79.1 |
| memory | 135 | 149.8 to 157.2 | 149.6 to 154.0 |
| output | 74.25 | 97.5 to 105.4 | 98.6 to 115.1 |
| host | 60 | 75.6 to 77.7 | 79.5 to 87.6 |

| Figure | Release 1.0 | Release 2.0 |
|---|---|---|
| worst setup and hold with clock skew | 0.489, 0.172 ns | 0.644, 0.172 ns |
| crossings, each seed | 260 | 260 |
| gate enables, loads, worst slack | 14, 7,117, 1.164 ns | 15, 7,173, 1.119 ns |
| LUT4 and carry halves | 28,453 | 28,775 |
| TRELLIS_FF | 27,265 | 27,758 |
| DP16KD, MULT18X18D, I/O | 78, 47, 174 | 78, 47, 174 |

The new gate, `vpu.mixer.tally_gate_en`, drives 60 loads with a worst slack
of 14.688 ns on seed 1. Synthesis merges the mix stage's copy of the tally
state with this enable flop, since both take the same value on the same
clock, so the report counts the mix stage among its loads. The design grows
by 322 LUT4 and carry halves against the 336 of the two allowances together.
