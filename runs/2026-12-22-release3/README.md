# Release 3.0 runs

Every run here was made on commit 560dc1c in one clean clone with an empty
build folder and nothing else running on the machine. `.ci/run` ran first,
alone, and then `make release` in the same clone, with the full-size record
named for this release:

```
env -i PATH=$PATH bash .ci/run
RUN_NAME=release3-fullsize make release
```

CI passed in 529 s (8 min 49 s), the apt step included. `make release` ran
`make ci` again, which found every stage built, and then the release targets
with `-j4`. It ended with status 0 after 1,211 s, so every target passed,
`make budget` among them. The files that changed in the clone are
`runs/model/results.txt`, which `make model` writes, and the new
`runs/2026-12-22-release3-fullsize`, both committed with these records.

Two runs before this one decided its commit. `runs/2026-12-22-frame-tied`
routed the border tied to the frame on four seeds (451fffe). A local `make ci`
on 39ebde5, whose port bridge dropped `port_open` with a closing FIFO on every
port, missed the memory clock on seed 1 at 134.93 MHz through the field
writer's port, and 560dc1c keeps that change to the frame reader's port.

## CI

| Step | Result |
|---|---|
| lint, both file lists | clean |
| reference model | 70 passed, 0 failed |
| top-level testbench, both wrapper sets | 852 passed, 0 failed, `release_frames` 4,890 of 4,890 job frames of release 1.0 equal |
| unit suites named by the fault table | compositor 228, trace 112, I2C 78, all passing |
| checks on seed 1 | `check_constraints` 174 port bits and 9 clocks, `check_clocks` 28,084 clock pins and 15 gate enables, `check_crossings` 261 crossings |
| planted faults | 12 of 12 caught, the tally row by the compositor suite in 84 s, row 7 (dropped synchronizer stage) last at 525 s |

## Simulations

| Run | Result |
|---|---|
| `make unit-full` | infra 184, capture 227, memory 72, ownership 12, output 26, deinterlacer 4371, compositor 228, trace 112, I2C 78, all passing |
| `full_1080i60`, one second, every layer on, border on program | 40.79 processed frames a second, 0 underflows, 0 overflows |
| `full_1080p30`, one second, border on preview | 30.00 processed frames a second, 0 underflows, 0 overflows |
| `full_loss_1080i60` | preview written 58.3 ms into the loss, shown by loss job 6 after 33.1 ms against 57.8 ms (`2 T_job + T_out + A` with T_job 20.555 ms and A 0.313 us); relock 1.480 field periods to the first complete field, 3.483 to the first output frame from it; 19,125 of 19,125 output lines, 0 dropped, 0 line errors |
| `full_starve_midframe`, `full_starve_frame_start` | as release 1.0, restart rows 433, 436 and 3, 7,875 and 11,250 lines without error |
| coverage | 96.4 % of lines (3597 of 3733) |
| `make gls` | 20 cases on the netlist |
| `make xcheck` | 0 unknown samples in all four rounds (border never enabled and lit, both divider phases), 334,673 and 334,671 samples a round |
| `make model` | 3 pass, 7 give their expected counterexample |
| `make quality` | as release 1.0: pan 19.84 dB Y, rotating line 36.38, static and chroma edge exact |

## Out of context

```
== deint      seed 1 90.7, seed 2 97.6, seed 3 97.5 MHz (target 72.0)
== compositor 114.4 MHz (target 72.0)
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
packed. The record is `runs/2026-12-22-release3-fullsize`.

| Clock | Target (MHz) | Release 1.0 | Release 2.0 | Release 3.0 |
|---|---|---|---|---|
| capture | 74.25 | 115.5 to 118.6 | 120.3 to 126.0 | 116.0 to 127.1 |
| core | 54 | 66.3 to 75.5 | 68.4 to 79.1 | 67.9 to 75.1 |
| memory | 135 | 149.8 to 157.2 | 149.6 to 154.0 | 145.7 to 158.8 |
| output | 74.25 | 97.5 to 105.4 | 98.6 to 115.1 | 94.4 to 101.3 |
| host | 60 | 75.6 to 77.7 | 79.5 to 87.6 | 74.7 to 76.9 |

| Figure | Release 1.0 | Release 2.0 | Release 3.0 |
|---|---|---|---|
| worst setup and hold with clock skew | 0.489, 0.172 ns | 0.644, 0.172 ns | 0.533, 0.183 ns |
| crossings, each seed | 260 | 260 | 261 |
| gate enables, loads, worst slack | 14, 7,117, 1.164 ns | 15, 7,173, 1.119 ns | 15, 7,177, 1.078 ns |
| LUT4 and carry halves | 28,453 | 28,775 | 28,666 |
| TRELLIS_FF | 27,265 | 27,758 | 27,621 |
| DP16KD, MULT18X18D, I/O | 78, 47, 174 | 78, 47, 174 | 78, 47, 174 |

The one new crossing is the `stale` flag from the core to the output, through
its two-flop synchronizer (`vpu.output_unit.stale_sync`, 1.40 ns routed on
seed 1). The tally gate drives 59 loads with a worst slack of 15.253 ns on
seed 1. The whole design grows by 213 LUT4 and carry halves over release 1.0,
against the 336 of the two allowances together. The output clock's worst
path on seed 1 ends at the matte decision that `stale` joined, and its
lowest figure is 94.4 MHz on seed 4.

Not run here: a second clean clone. The I/O budgets of `fpga/README.md` were
refreshed from the four skew reports of this run after it ended, and every
margin stays positive. The video-in hold falls from 0.991 to 0.857 ns at
worst (seed 3).
