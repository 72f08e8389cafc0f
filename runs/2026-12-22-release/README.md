# Release 1.0 runs

Every run here was made on commit 2422481 in one clean clone with an empty
build folder and nothing else running on the machine. `.ci/run` ran first,
alone, and then the rest of `make release` in the same clone:

```
env -i PATH=$PATH bash .ci/run
make -k -j4 fullsize sim-full unit-full model quality coverage gls xcheck ooc
```

CI passed in 1101 s (18 min 21 s). The second make passed in 1958 s. The
only file that changed in the clone is `runs/model/results.txt`, which
`make model` writes, and it is committed with these records. The four seeds
are in `runs/2026-12-22-fullsize`.

## CI

| Step | Result |
|---|---|
| lint, both file lists | clean |
| reference model | 54 passed, 0 failed |
| top-level testbench, both wrapper sets | 526 passed, 0 failed |
| unit suites named by the fault table | compositor 174, trace 112, I2C 78, all passing |
| checks on seed 1 | `check_constraints` 174 port bits and 9 clocks, `check_clocks` 27,728 clock pins and 14 gate enables, `check_crossings` 260 crossings |
| planted faults | 11 of 11 caught, row 7 (dropped synchronizer stage, caught by `check_crossings` on its own route) last at 1074 s |

Synthesis and the route of the dropped-synchronizer row are the longest
path of CI.

## Simulations

| Run | Result |
|---|---|
| `make unit-full` | infra 184, capture 227, memory 72, ownership 12, output 26, deinterlacer 3771 (five rasters, three seeds, both wrapper sets), compositor 174, trace 112, I2C 78, all passing |
| `full_1080i60`, one second, every layer on | 40.79 processed frames a second, 0 underflows, 0 overflows |
| `full_1080p30`, one second | 30.00 processed frames a second, 0 underflows, 0 overflows |
| `full_loss_1080i60` | relock 1.480 field periods to the first complete field, 3.483 to the first output frame made from it, 12,375 of 12,375 output lines, 0 dropped, 0 line errors |
| `full_starve_midframe`, `full_starve_frame_start` | six stalls, restart rows 433, 436 and 3 inside their frames, 7,875 and 11,250 lines with no TRS, line-number or CRC error |
| coverage | 96.3 % of lines (3468 of 3603), lowest file `i2c_master.sv` at 84.5 % |
| netlist smoke test | 20 cases pass |
| four-state run | 0 unknown samples of 334,673 and 334,671 in the two divider phases |
| `make model` | 3 runs pass, 6 give their expected counterexample (`runs/model/results.txt`) |

## Quality

| Sequence | Adaptive Y, first version / now | Intra only Y, line average / now |
|---|---|---|
| static | exact / exact | 17.56 / 17.07 |
| pan | 20.49 / 19.84 | 17.54 / 17.06 |
| rotating thin line | 33.46 / 36.38 | 43.47 / 44.85 |
| chroma-only edge | exact / exact (C 29.84 / exact) | exact / exact |

## Out of context

| Unit | Clock | Target (MHz) | Achieved (MHz) |
|---|---|---|---|
| capture | capture | 99 | 157.5 |
| deinterlacer | core | 72 | 90.4, 94.6, 99.7 (seeds 1 to 3) |
| compositor | core | 72 | 117.8 |
| field writer group | memory | 180 | 181.5, 185.6, 185.4 |
| memory channel | memory | 180 | 255.9 |
| output | output | 99 | 124.6 |
| host | host | 80 | 122.8, 116.8, 121.7 |
| one trace unit | each domain | 72 to 180 | 201.5, host side 196.7 |

## Not run or not checked

- The netlist smoke test and the four-state run use the wrappers' own
  block RAM models and the project's multiplier model, as before.
- No full-length case returns the capture clock at the worst point for the
  1080p30 relock.
