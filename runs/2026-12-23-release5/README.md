# Release 5.0 runs

Release 5.0 is commit 1ce9cfa. Every run below was made on it in one clean
clone with an empty build folder. `.ci/run` ran first and then `make
release` in the same clone, with the full-size record named for this
release:

```
env -i PATH=$PATH bash .ci/run
RUN_NAME=release5-fullsize make release
```

CI passed in 620 s (10 min 20 s), the apt step included. One full-size
simulation of a single core ran beside it for its first eight minutes (the
check of the fix below), so the machine was not quite idle. `make release`
ran `make ci` again and then the release targets with `-j4`, `plants` among
them. It ended with status 0 after 2,346 s. The files that
changed in the clone are `runs/model/results.txt`, which `make model`
writes, and the new `runs/2026-12-23-release5-fullsize`, both committed with
these records.

## The first release run

The same runs on commit e6e128d, also from a clean clone with an empty build
folder on an idle machine, passed CI in 647 s (10 min 47 s) and every
release target but one. `sim-full` failed on the full-size input loss:

```
FAIL 116667.125 us: loss level set at 108611.7061 us, where the testbench has no loss declared
FAIL 250000.458 us: loss level cleared at 241947.6133 us, where the testbench has no release
CASE full_loss_1080i60 FAIL relock 1.480 field periods to the first complete field in channel A, ...
```

The design declared the loss 2.425 us after the stop, inside the
specification's band. The testbench keeps the core clock's rising edges to
place the loss level to the clock, and kept only the last 65,536 of them
(1.2 ms at 54 MHz). The level changes of the full-size loss are checked at
the next frame, 8 ms later, so their edges were gone, and the model fell
back to the time plus whole periods, which is off the edge. The short-frame
cases check within a few microseconds and never met it. Commit 1ce9cfa keeps
the edges of the last 20 ms and takes older ones from the core clock's
phase, which never drifts. `full_loss_1080i60` then passed on its own
(relock 1.480 field periods, preview 33.1 ms after its write, 19,125 lines,
0 dropped), and the release was run again from the start. The RTL of the two
commits is the same, and the four seeds gave the same wirelength, pips, Fmax, crossing, gate and skew reports on both.

## CI

| Step | Result |
|---|---|
| lint, both file lists | clean |
| reference model | 70 passed, 0 failed |
| host tool unit tests and map check | 107 tests OK, 3 generated files agree with the map (123 registers) |
| top-level testbench, both wrapper sets | 1,252 passed, 0 failed, `release_frames` 4,890 of 4,890 job frames of release 1.0 equal |
| host tool against the design over the link, both wrapper sets at 48 x 16 | 46 passed, 0 failed |
| unit suites named by the fault table | compositor 228, trace 112, I2C 78, all passing |
| checks on seed 1 | `check_constraints` 174 port bits, `check_clocks` 28,348 clock pins and 15 gate enables, `check_crossings` 272 crossings, 0 merged marked flops, the merged-flop case |
| planted faults | 13 of 13 caught, row 13 (a dropped `keep`, which needs a route of its own) last at 614 s |

## Full size

| Run | Result |
|---|---|
| `make fullsize`, four seeds | every seed routed with timing met and packed; capture 123.7 to 135.5, core 72.3 to 76.6, memory 138.7 to 152.1, output 95.5 to 103.1, host 71.5 to 78.8 MHz |
| skew report | worst setup with skew 0.185 ns (seed 3), worst hold 0.172 ns (seeds 1 and 3) |
| crossing report | 272 crossings on each seed, 0 merged marked flops |
| gate report | 15 enable registers, 7,172 loads, worst slack 1.685 ns (seed 2) |
| use | 29,065 LUT4 and carry halves, 27,885 flip-flops, 78 DP16KD, 47 MULT18X18D, 174 I/O |

## Simulations and other release targets

| Run | Result |
|---|---|
| `sim-full` | 1080i60 40.79 frames/s, 1080p30 30.00, 0 underflows and overflows; input loss relock 1.480 field periods, preview 33.1 ms after its write, 19,125 lines, 0 dropped; six starvations pass; payload windows checked in each run |
| `host-full` | 1080p plane load 2,395,528 host clocks (39.93 ms), trace readout 29.96 MB/s |
| `unit-full` | infra 262, capture 227, memory 72, ownership 12, output 26, deinterlacer 4371, compositor 228, trace 112, I2C 78, all passing |
| `model` | `fifo_clear` pass (1,260,917 states, 25 s), `fifo_clear_liveness` pass (554,883 states, 89 s), 15 expected counterexamples; ring and triple-buffer runs as before |
| `plants` | `release_plants`, `loss_plants` and `payload_plant` each exit 0, every planted copy caught |
| `coverage` | 96.4 % (3615 of 3751 lines) |
| `gls` | 23 cases pass on the netlist |
| `xcheck` | 0 unknown control samples in all four rounds |
| `quality` | tables unchanged |
| `ooc` | every unit a third above its clock, field writer group 184.6 to 185.9 MHz against 180 |
| `budget` | graphics 1,625 against 1,646, keyer and blender 1,913 against 2,058 |

Full-size use grew by 413 LUT4 and carry halves against release 4.0, most
of it the clear handshake on the power-on reset (20 LUT4 a FIFO side
against 12). Against release 1.0 that is +612, above the 336 of the two
tally allowances, which is listed as a missed target in the README.
