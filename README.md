# polska-vpu

FPGA prototype of the video subsystem of a broadcast format converter. The
subsystem captures 1080i60, 1080p30, 1080i50 or 1080p25 from a 20-bit BT.1120
port, following the standard from the TRS, and stores every field in SDRAM. A motion-adaptive deinterlacer measures motion against
the two previous fields and a stored history and mixes weave with
edge-directed interpolation. A keyer and blender lay the video over a matte
and under a palettized graphics plane, a character window and a tally border
that shows whether the source is on air. The finished frames go into a
triple buffer, and the output holds 1080p60 or 1080p50 as the host selects,
repeating or dropping whole frames. Four trace units record 2048 samples of
72 bits in the capture, memory, core and output domains, and an I2C master
sets up the SDI chips. The RTL in `rtl/` is the tape-out source, two pixels a
clock. Only the wrappers in `rtl/wrap/` and the shell in `fpga/` are
FPGA-specific. The target is an LFE5U-85F, speed grade 8, in CABGA381, with two
32-bit SDR SDRAMs, a USB FIFO bridge and I2C.

## Layout

| Path | Contents |
|---|---|
| `doc/specification.rst` | formats, protocols, arithmetic, clocks, resets, derived sizes |
| `doc/interface.rst` | subsystem ports, host packets, register map, concurrent requests |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/pinout.rst` | pin and bank plan (generated) |
| `fpga/README.md` | FPGA shell, clock and reset plan, I/O timing budgets, floorplan, flow and checks |
| `rtl/` | shared RTL, `rtl/wrap/silicon` and `rtl/wrap/fpga` wrapper sets, file lists |
| `fpga/` | shell and constraints |
| `ref/` | C++ reference model, its unit tests and the deinterlacer quality tool |
| `model/` | Murphi models of the field ring, the triple buffer and the FIFO clear handshake |
| `tb/` | top-level Verilator testbench, unit suites in `tb/unit/`, coverage, netlist and four-state runs |
| `flow/` | synthesis, place and route, checks, planted faults, out-of-context scripts |
| `tests/cases/` | test inputs the project generates (deinterlacer cases, quality sequences and the merged-flop case of the crossing check) |
| `tests/mutations/` | planted-fault table |
| `host/` | the host tool `vpuctl`, its register map `host/vpuctl/map.toml`, the table generator and the tool's unit tests |
| `runs/` | records of the runs that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

```
make ci
```

It lints both file lists, runs the reference model's tests, the top-level
testbench with both wrapper sets, the host tool's unit tests and its
end-to-end cases against the design, and the unit suites of the compositor,
the trace units and the I2C master, synthesizes and places the whole design at
full size on the committed seed, packs it, runs the constraint, clock-source
and crossing checks, and the planted-fault table. `.ci/run` installs what it
needs, works with an empty `HOME` and runs `make -k -j4 ci`.

| Target | Runs | Where |
|---|---|---|
| `make lint` | Verilator lint of both file lists | CI |
| `make test` | reference model, top-level testbench, unit suites `compose`, `trace` and `i2c` | CI |
| `make host-test` | the host tool's unit tests and `host/gen_tables.py --check`, which fails when the documents' tables or `tb/regmap.h` differ from the map | CI |
| `make link-test` | the host tool against the design over the simulation link, 25 cases on each wrapper set at 48 x 16 (`tb/link_cases.py`), then the link smoke client on both link builds | CI |
| `make host-full` | the host tool at full size: a 1080p graphics plane loaded over the link, and the four trace records read out | release |
| `make pack` | synthesis, place and route of the committed seed, bitstream | CI |
| `make checks` | pin plan, `check_constraints`, `check_clocks`, the merged-flop case, `check_crossings` | CI |
| `make faults` | every active row of the planted-fault table | CI |
| `make unit` | all nine unit suites on their small rasters, among them `infra`, `capture`, `deint`, `mem`, `ownership` and `output`, which CI leaves out | release |
| `make unit-full` | unit suites on every raster and seed | release |
| `make fullsize` | four seeds side by side, bitstream, crossing, gate-enable and clock-skew reports, a record in `runs/<date>-<RUN_NAME>`, with a suffix `-2`, `-3` when the tree already tracks that folder (`RUN_OVERWRITE=1` reuses it) | release |
| `make ooc` | every unit alone, out of context, a third above its clock | release |
| `make sim-full` | one second at full size of each of the eight pairings of input (1080i60, 1080p30, 1080i50, 1080p25) and output standard (1080p60, 1080p50) with every layer on, input losses in 1080i60 and 1080i50 (two return points), and six output starvations, 13 runs side by side | release |
| `make model` | the Murphi models (Debian package rumur) | release |
| `make quality` | deinterlacer quality sequences and PSNR table | release |
| `make coverage` | line coverage of the testbench | release |
| `make gls` | smoke cases on the synthesized netlist | release |
| `make xcheck` | four-state run in Icarus, with the tally border never enabled and lit | release |
| `make budget` | the graphics unit and the keyer and blender out of context against their release 1.0 figures | release |
| `make unit-use` | LUT4, carry halves and flip-flops of each block in the full-size design and of each unit out of context, against release 5.0 (`fpga/unit_use_release5.tsv`, `fpga/ooc_use_release5.tsv`) | release |
| `make plants` | the planted copies that the reference release, the loss windows, the payload assertion, the output standard and the line-length rule must each fail (`tb/release_plants.sh`, `tb/loss_plants.sh`, `tb/payload_plant.sh`, `tb/standard_plants.sh`, `tb/line_plants.sh`) | release |
| `make release` | `make ci`, then every release target above with `-j4` | release |

`build/` holds every result, keyed by the content of its inputs, so a stage
reruns only when an input changes.

CI aims at twenty minutes. Its longest path is synthesis, place and route
and the crossing check, which the CI target and the dropped-synchronizer row
of the fault table take side by side, and place and route alone is about
three quarters of it. We keep the rest off that path:

- the flow runs in a make of its own, so the route starts as soon as
  synthesis ends
- a stage that another process is building with the same key is waited for,
  so the unchanged design is synthesized and routed once
- simulations run at nice 19, and a planted testbench copy builds with four
  jobs and stops at its first failed case
- only the unit suites that planted rows name run in CI

The timings on a shared machine are in `runs/2026-12-21-ci-time`, and the
idle-machine times of the releases are in `runs/2026-12-22-release`,
`runs/2026-12-22-release2`, `runs/2026-12-22-release3`, `runs/2026-12-22-release4`, `runs/2026-12-23-release5`, `runs/2026-12-23-release6` and `runs/2026-12-23-release6.1`.

## Release 6.1

Release 6.1 mends three faults of release 6.0, each against a rule of the
interface document or the specification:

- I2C bus recovery. A START that finds SDA held low after a core reset now
  makes up to nine STOP attempts, each one SCL clock with SDA pulled in the
  low phase and released in the high phase. The old procedure clocked bits
  and then sent its STOP in a new SCL period, in which a target still inside
  a read byte could drive its next bit low, so the recovery ended in a bus
  error (`i2c_core_reset_in_read`, at 54 and 74.25 MHz).
- A TRS with bad protection bits in an active line now closes the line as
  its EAV would, with no line error. The line used to stay open through the
  horizontal blanking and counted as long (`trs_bad_eav_in_field`).
- A trace unit now stops when the host side's clock-stop flag rises. A
  capture clock stop that the host declares but that is too short for a loss
  hold used to leave the recorder writing over the record the host had taken
  (`trace_capture_short_stop` and its triggered and 74.25 MHz variants).

Each case fails on release 6.0's RTL on both wrapper sets and passes on
this release. The unit suites of the three blocks and the reference model
follow the same rules. The fixes are in the RTL, and the design was placed
and routed again. No netlist or bitstream patch was made for them.

Release 6.1 is commit aaabd49. Every figure in the table comes from that
commit, run in one clean clone with an empty build folder: `.ci/run` first,
then `make release`, which took 2,854 s (48 min) (`runs/2026-12-23-release6.1`,
with the four seeds in `runs/2026-12-23-release6.1-fullsize`). Later commits
change documents and run records, and five merge repeated code of the
reference tests and of the I2C and trace unit benches with no check changed
(`make ci` passed after them).

| Target | Figure | Met | Run |
|---|---|---|---|
| CI (`.ci/run`) on a fresh clone, empty `HOME`, idle machine, twenty minutes | passed in 11 min 9 s | yes | `.ci/run` |
| Top-level testbench against the reference model, both wrapper sets | 1,578 passed, 0 failed, among them the three new fault cases at both core clocks where they apply | yes | `.ci/run` |
| Each fault's case fails on release 6.0's RTL and passes now, both wrapper sets | `i2c_core_reset_in_read` (status 0x10 before, 0x46 now), `trs_bad_eav_in_field` (LINE_ERRORS +1 before, +0 now), `trace_capture_short_stop` and its variants (1,646 of 2,045 samples wrong before, 0 now) | yes | `runs/2026-12-23-release6.1` |
| Host tool against the design over the simulation link, both wrapper sets, 48 x 16 | 50 passed, 0 failed, and the link smoke client on both link builds | yes | `.ci/run` |
| Host tool unit tests, map against the documents | 127 passed, 3 generated files agree with the map | yes | `.ci/run` |
| Wrapper sets give bit-identical output | equal hashes at clock phase seeds 1 to 4 (1080p60) and in the six 50 Hz pairings | yes | `.ci/run` |
| With the output standard at its reset value, every earlier case keeps its frames | 4,846 of 4,890 job frames of release 1.0 found and equal; the 44 others are those of `trs_and_line_errors` (Known issues) | no | `.ci/run` |
| Planted faults | 13 of 13 rows caught | yes | `make faults` in `.ci/run` |
| Reference model | 79 passed, 0 failed | yes | `.ci/run` |
| Unit suites on every raster and seed | infra 262, capture 251, memory 72, ownership 12, output 40, deinterlacer 4371, compositor 228, trace 128, I2C 87, all passing | yes | `make unit-full` |
| Murphi models | `fifo_clear` and `fifo_clear_liveness` pass, the ring and triple-buffer runs pass, 22 runs give their expected counterexample | yes | `make model` |
| Planted copies of the release, loss-window, payload, output-standard and line-length checks | every copy caught, the two new bad-TRS copies among them | yes | `make plants` |
| Capture 74.25 MHz | 116.0 to 126.0 MHz, four seeds | yes | `make fullsize` |
| Core 54 MHz | 66.3 to 73.6 MHz, four seeds | yes | same |
| Memory 135 MHz | 153.5 to 166.2 MHz, four seeds | yes | same |
| Output 74.25 MHz, both rasters | 100.1 to 103.8 MHz, four seeds | yes | same |
| Host 60 MHz | 72.7 to 75.6 MHz, four seeds | yes | same |
| Setup and hold with clock skew | worst setup 0.768 ns (seed 3), worst hold 0.172 ns (seeds 1 and 2) | yes | same, `skew-seed*.md` |
| Every crossing listed, synchronized and bounded | 276 crossings on each seed, 0 merged marked flops | yes | same, `crossings-seed*.md` |
| Clock-gate enables, fanout and worst path | 15 enable registers, 7,171 loads, worst slack 1.083 ns (seed 3) | yes | same, `gates-seed*.md` |
| Bitstream | packed on all four seeds | yes | same |
| I/O budget of every external interface | every margin positive on all four seeds, video-in hold 0.941 ns and memory setup with skew 0.768 ns at worst; assumed figures marked | yes | `fpga/README.md` (I/O timing) |
| Units out of context, a third above their clock | all eight met: capture 137.0 MHz against 99, output 123.0 against 99, deinterlacer 90.7 to 97.6 against 72, field writer group 184.6 to 185.9 against 180 | yes | `make ooc` |
| Core at least 20 frames a second, every layer on | 40.78 frames/s from 1080i60, 42.23 from 1080i50, 30.00 and 25.00 from 1080p30 and 1080p25, at either output | yes | `make sim-full` |
| Eight pairings at full size, no underflow, overflow, dropped line or dropped frame | 0 underflows, 0 overflows, every output line, FRAMES_DROPPED 0 in all eight, the same figures as release 6.0 | yes | same |
| Input loss at full size | 1080i60 relock 1.480 field periods, preview 33.1 ms after its write; 1080i50 1.478, and 1.959 for a return just after a first active line; 0 lines dropped | yes | same |
| 1080p graphics plane loaded over the link, composed frames against the model | 2,395,528 host clocks (39.93 ms) against about 39 ms | yes | `make host-full` |
| Trace readout within 5 % of the 30 MB/s reply limit | 73,728 bytes in 147,644 host clocks, 29.96 MB/s | yes | same |
| Line coverage, 90 % | 96.7 % (3674 of 3801 lines) | yes | `make coverage` |
| Smoke cases on the synthesized netlist | 24 cases pass | yes | `make gls` |
| Four-state run, border never enabled and lit | pass | yes | `make xcheck` |
| Deinterlacer quality | unchanged from release 1.0 | yes | `make quality` |
| Graphics unit grows by a tenth at most against release 1.0 | 1,497 to 1,625 LUT4 and carry halves, +8.6 % | yes | `make budget` |
| Keyer and blender grows by a tenth at most against release 1.0 | 1,871 to 1,913, +2.2 % | yes | same |
| The tally change grows full-size use by the two allowances at most | 28,453 to 28,652, +199 against 336 (release 4.0) | yes | `make fullsize` of release 4.0 |
| Growth of the three fixes, release 6.1 against 6.0, no budget | 29,094 to 29,081 LUT4 and carry halves (-13), 27,928 to 27,939 flip-flops (+11); by block `capture_rx` +21, `i2c_master` +14, the four trace units +20 LUT4 and +12 flops (`runs/2026-12-23-release6.1`) | reported | `make fullsize`, `make unit-use` |
| 1080p30 and 1080p25 relock within two field periods | not possible at 30 or 25 frames a second (see Known issues) | no | specification, `loss_midline_p30`, `loss_midline_p25` |

## Release 6.0

Release 6.0 adds the 50 Hz standards. Capture measures every line from EAV
to EAV, reports the family and length in INPUT_LINE, and ends a field whose
active lines differ in length with an error, so it takes 1080i50 and 1080p25
as well as 1080i60 and 1080p30 with no setting. The output's STANDARD
register, reset by power-on only, selects 1080p60 or 1080p50, and the
formatter takes it at every frame start and through an output reset, so
every frame is whole in one standard (specification, Input standards and
Output standard). The testbench judges every window given in output frames
by the frames that its decoder sees, `vpuctl standard` shows both standards
and sets the output's, and `make sim-full` runs one second of each of the
eight pairings of input and output standard. The review of this change
found five faults, rows F1 to F5 of `doc/design_review.rst`, each with its
covering case or run.

Release 6.0 is commit 5e830b1. Every figure in the table comes from that
commit, run in one clean clone with an empty build folder: `.ci/run` first,
then `make release`, which took 2,878 s (48 min) (`runs/2026-12-23-release6`,
with the four seeds in `runs/2026-12-23-release6-fullsize`). Later commits
change documents and run records, one adds the wrapper-set hash
comparison at 50 Hz (six cases, testbench only, no RTL change), and one
(2ae471a) merges repeated testbench code with no change in behaviour; both
passed `make ci`.

| Target | Figure | Met | Run |
|---|---|---|---|
| CI (`.ci/run`) on a fresh clone, empty `HOME`, idle machine, twenty minutes | passed in 9 min 37 s | yes | `.ci/run` |
| Top-level testbench against the reference model, both wrapper sets | 1,524 passed, 0 failed, among them the 50 Hz pairings, the input standard changes, the output standard cases and the 50 Hz losses and resets | yes | `.ci/run` |
| Host tool against the design over the simulation link, both wrapper sets, 48 x 16 | 50 passed, 0 failed, and the link smoke client on both link builds | yes | `.ci/run` |
| Host tool unit tests, map against the documents | 127 passed, 3 generated files agree with the map | yes | `.ci/run` |
| Wrapper sets give bit-identical output | equal hashes at clock phase seeds 1 to 4 (1080p60) | yes | `.ci/run` |
| With the output standard at its reset value, every earlier case keeps its frames | 4,846 of 4,890 job frames of release 1.0 found and equal; the 44 others are those of `trs_and_line_errors`, whose injected short and long lines now end their fields (Known issues) | no | `.ci/run` |
| Planted faults | 13 of 13 rows caught | yes | `make faults` in `.ci/run` |
| Reference model | 77 passed, 0 failed | yes | `.ci/run` |
| Unit suites on every raster and seed | infra 262, capture 242, memory 72, ownership 12, output 40, deinterlacer 4371, compositor 228, trace 112, I2C 78, all passing | yes | `make unit-full` |
| Murphi models | `fifo_clear` and `fifo_clear_liveness` pass, the ring and triple-buffer runs pass, 22 runs give their expected counterexample | yes | `make model` |
| Planted copies of the release, loss-window, payload, output-standard and line-length checks | every copy caught | yes | `make plants` |
| Capture 74.25 MHz | 105.3 to 117.1 MHz, four seeds | yes | `make fullsize` |
| Core 54 MHz | 62.0 to 71.4 MHz, four seeds | yes | same |
| Memory 135 MHz | 141.3 to 155.7 MHz, four seeds | yes | same |
| Output 74.25 MHz, both rasters | 92.4 to 101.8 MHz, four seeds | yes | same |
| Host 60 MHz | 77.5 to 82.0 MHz, four seeds | yes | same |
| Setup and hold with clock skew | worst setup 0.319 ns (seed 4), worst hold 0.257 ns (every seed) | yes | same, `skew-seed*.md` |
| Every crossing listed, synchronized and bounded | 272 crossings on each seed, 0 merged marked flops | yes | same, `crossings-seed*.md` |
| Clock-gate enables, fanout and worst path | 15 enable registers, 7,173 loads, worst slack 1.952 ns (seed 2) | yes | same, `gates-seed*.md` |
| Bitstream | packed on all four seeds | yes | same |
| I/O budget of every external interface | every margin positive on all four seeds, video-in hold 0.745 ns and memory setup with skew 0.319 ns at worst; assumed figures marked | yes | `fpga/README.md` (I/O timing) |
| Units out of context, a third above their clock | all eight met: capture 139.7 MHz against 99, output 123.0 against 99, deinterlacer 90.7 to 97.6 against 72, field writer group 184.6 to 185.9 against 180 | yes | `make ooc` |
| Core at least 20 frames a second, every layer on | 40.78 frames/s from 1080i60, 42.23 from 1080i50, 30.00 and 25.00 from 1080p30 and 1080p25, at either output | yes | `make sim-full` |
| Eight pairings at full size, no underflow, overflow, dropped line or dropped frame | 0 underflows, 0 overflows, every output line, FRAMES_DROPPED 0 in all eight (table below) | yes | same |
| Input loss at full size | 1080i60 relock 1.480 field periods, preview 33.1 ms after its write; 1080i50 1.478, and 1.959 for a return just after a first active line; 0 lines dropped | yes | same |
| 1080p graphics plane loaded over the link, composed frames against the model | 2,395,528 host clocks (39.93 ms) against about 39 ms | yes | `make host-full` |
| Trace readout within 5 % of the 30 MB/s reply limit | 73,728 bytes in 147,644 host clocks, 29.96 MB/s | yes | same |
| Line coverage, 90 %, with 50 Hz cases | 96.5 % (3671 of 3806 lines) | yes | `make coverage` |
| Smoke cases on the synthesized netlist, with a 50 Hz case | 24 cases pass, `i50_p50_smoke` among them | yes | `make gls` |
| Four-state run, border never enabled and lit | pass | yes | `make xcheck` |
| Deinterlacer quality | unchanged from release 1.0 | yes | `make quality` |
| Graphics unit grows by a tenth at most against release 1.0 | 1,497 to 1,625 LUT4 and carry halves, +8.6 % | yes | `make budget` |
| Keyer and blender grows by a tenth at most against release 1.0 | 1,871 to 1,913, +2.2 % | yes | same |
| The tally change grows full-size use by the two allowances at most | 28,453 to 28,652, +199 against 336 (release 4.0) | yes | `make fullsize` of release 4.0 |
| Growth of the clear handshake change, release 5.0 against 4.0, no budget | 28,652 to 29,065 LUT4 and carry halves (+413) | reported | `make fullsize` of release 5.0 |
| Growth of the 50 Hz change, release 6.0 against 5.0, no budget | 29,065 to 29,094 LUT4 and carry halves (+29), 27,885 to 27,928 flip-flops (+43); by block below | reported | `make fullsize`, `make unit-use` |
| 1080p30 and 1080p25 relock within two field periods | not possible at 30 or 25 frames a second (see Known issues) | no | specification, `loss_midline_p30`, `loss_midline_p25` |

The eight pairings, one second each at full size with every layer on
(channel B's load from the SDRAM model's commands; unprocessed fields from
the gaps between the F0 sequence numbers of consecutive jobs):

| Input | Output | Core, frames/s | Channel B, MB/s | Unprocessed | Shown, repeated, dropped |
|---|---|---|---|---|---|
| 1080i60 | 1080p60 | 40.78 | 417.0 | 19 of 58 fields | 38, 19, 0 |
| 1080p30 | 1080p60 | 30.00 | 373.2 | 0 of 28 frames | 28, 28, 0 |
| 1080i50 | 1080p60 | 42.23 | 423.2 | 7 of 47 fields | 40, 17, 0 |
| 1080p25 | 1080p60 | 25.00 | 354.1 | 0 of 23 frames | 23, 33, 0 |
| 1080i60 | 1080p50 | 40.78 | 375.6 | 19 of 58 fields | 38, 10, 0 |
| 1080p30 | 1080p50 | 30.00 | 332.4 | 0 of 28 frames | 28, 19, 0 |
| 1080i50 | 1080p50 | 42.23 | 381.6 | 7 of 47 fields | 40, 7, 0 |
| 1080p25 | 1080p50 | 25.00 | 311.0 | 0 of 23 frames | 23, 23, 0 |

Growth against release 5.0 by block, from `make unit-use` (each module
mapped alone) and out of context from `make ooc`:

| Block | Full size, LUT4 and carry halves | Full size, flip-flops | Out of context, LUT4 and carry halves | Out of context, flip-flops |
|---|---|---|---|---|
| capture (`capture_rx`) | 414 to 417 (+3) | 210 to 250 (+40) | 412 to 420 (+8) | 210 to 250 (+40) |
| capture registers (`regs_capture`) | 398 to 447 (+49) | 225 (+0) | not run alone | |
| output (`output_path`) | 760 to 762 (+2) | 333 to 335 (+2) | 752 to 754 (+2) | 333 to 335 (+2) |
| output registers (`regs_output`) | 383 to 389 (+6) | 250 to 251 (+1) | not run alone | |
| every other block | +0, except `deint` +9, `host_top` +10, `compositor` +2 with unchanged RTL, the spread of mapping one module at a time | +0 | +0 | +0 |

## Release 5.0

Release 5.0 closes three crossing arguments that rested on reading alone and
two diagnostics, and runs the whole release again. The clear handshake of
the dual-clock FIFOs has a Murphi model (`model/fifo_clear.m`), which found
the handshake as built unsafe when a side is reset again inside a handshake.
The handshake now keeps its state on the power-on reset of each side, and a
domain reset asks for a handshake through a synchronized `in_reset`
(specification, Dual-clock FIFO and its reset). The FIFO unit suite replays
the model's traces with each synchronizer bit set to one or two clocks. The
top-level testbench asserts that every register and trace payload holds
still for its window, and the crossing check reports flops that synthesis
merged across blocks. TRS_ERRORS, LINE_ERRORS and FIELD_ERRORS keep their
counts through an input loss, the outcomes of a capture write through a
stopped clock are specified, run and reported by `vpuctl`, and the
testbench's reference capture and loss windows no longer take any timing
from the design's own loss signals. The review of this change found five
faults, rows X1 to X5 of `doc/design_review.rst`, each with its covering
run.

Release 5.0 is commit 1ce9cfa. Every figure in the table comes from that
commit, run in one clean clone with an empty build folder: `.ci/run` first,
then `make release` (`runs/2026-12-23-release5`, with the four seeds in
`runs/2026-12-23-release5-fullsize`). A first release run on e6e128d failed
only the full-size input loss, on a testbench limit that 1ce9cfa removes,
and the whole release was run again; the record gives both. The commits
after it up to the 50 Hz work change documents and run records, and one
(743f630) changes the testbench: the specification's detection and
level-clear bands became methods of the bench, with no change in behaviour
(1,252 of 1,252 and 46 of 46 passed on it).

| Target | Figure | Met | Run |
|---|---|---|---|
| CI (`.ci/run`) on a fresh clone, empty `HOME`, idle machine, twenty minutes | passed in 10 min 20 s, one single-core simulation beside it (10 min 47 s on e6e128d, idle) | yes | `.ci/run` |
| Top-level testbench against the reference model, both wrapper sets | 1,252 passed, 0 failed, among them the payload window summary of every run, the capture counter and write-through-stop cases, the band and window cases and the core reset held during a loss with LOSS_MATTE | yes | `.ci/run` |
| Host tool against the design over the simulation link, both wrapper sets, 48 x 16 | 46 passed, 0 failed | yes | `.ci/run` |
| Host tool unit tests, map against the documents | 107 passed, 3 generated files agree with the map | yes | `.ci/run` |
| Wrapper sets give bit-identical output | equal hashes at clock phase seeds 1 to 4 | yes | `.ci/run` |
| With the tally off, every earlier case keeps its frames | 4,890 of 4,890 job frames of release 1.0 equal | yes | `.ci/run` |
| Planted faults | 13 of 13 rows caught, the new row 13 (a dropped `keep`) by the merged-flop check | yes | `make faults` in `.ci/run` |
| Reference model | 70 passed, 0 failed | yes | `.ci/run` |
| Unit suites on every raster and seed | infra 262, capture 227, memory 72, ownership 12, output 26, deinterlacer 4371, compositor 228, trace 112, I2C 78, all passing | yes | `make unit-full` |
| Clear handshake model | `fifo_clear` and `fifo_clear_liveness` pass, 15 runs give their expected counterexample, the ring and triple-buffer runs as before | yes | `make model` |
| Planted copies of the release, loss-window and payload checks | every copy caught | yes | `make plants` |
| Capture 74.25 MHz | 123.7 to 135.5 MHz, four seeds | yes | `make fullsize` |
| Core 54 MHz | 72.3 to 76.6 MHz, four seeds | yes | same |
| Memory 135 MHz | 138.7 to 152.1 MHz, four seeds | yes | same |
| Output 74.25 MHz | 95.5 to 103.1 MHz, four seeds | yes | same |
| Host 60 MHz | 71.5 to 78.8 MHz, four seeds | yes | same |
| Setup and hold with clock skew | worst setup 0.185 ns (seed 3), worst hold 0.172 ns (seeds 1 and 3) | yes | same, `skew-seed*.md` |
| Every crossing listed, synchronized and bounded | 272 crossings on each seed, 0 merged marked flops | yes | same, `crossings-seed*.md` |
| Clock-gate enables, fanout and worst path | 15 enable registers, 7,172 loads, worst slack 1.685 ns (seed 2) | yes | same, `gates-seed*.md` |
| Bitstream | packed on all four seeds | yes | same |
| I/O budget of every external interface | every margin positive on all four seeds, video-in hold 0.760 ns and memory setup with skew 0.185 ns at worst; assumed figures marked | yes | `fpga/README.md` (I/O timing) |
| Units out of context, a third above their clock | all eight met: deinterlacer 90.7 to 97.6 MHz against 72, compositor 119.4 against 72, field writer group 184.6 to 185.9 against 180 | yes | `make ooc` |
| Core at least 20 frames a second, 1080i60, every layer on with the border lit | 40.79 frames/s; 1080p30 30.00 | yes | `make sim-full` |
| Output underflows and capture overflows | 0 and 0 in both formats | yes | same |
| Input loss at full size with a tally change during it | preview shown 33.1 ms after its write against 57.8 ms; 19,125 output lines, 0 dropped; relock 1.480 field periods; loss level, LOSS_EVENTS and payload windows checked | yes | same, `full_loss_1080i60` |
| 1080p graphics plane loaded over the link, composed frames against the model | 2,395,528 host clocks (39.93 ms) against about 39 ms; frames checked, no failure | yes | `make host-full` |
| Trace readout within 5 % of the 30 MB/s reply limit | 73,728 bytes in 147,644 host clocks, 29.96 MB/s | yes | same |
| Line coverage, 90 % | 96.4 % (3615 of 3751 lines) | yes | `make coverage` |
| Smoke cases on the synthesized netlist | 23 cases pass | yes | `make gls` |
| Four-state run, border never enabled and lit | 0 unknown samples in all four rounds | yes | `make xcheck` |
| Deinterlacer quality | unchanged from release 1.0 | yes | `make quality` |
| Graphics unit grows by a tenth at most | 1,497 to 1,625 LUT4 and carry halves against release 1.0, +8.6 % | yes | `make budget` |
| Keyer and blender grows by a tenth at most | 1,871 to 1,913, +2.2 % | yes | same |
| The tally change grows full-size use by the two allowances at most | 28,453 to 28,652, +199 against 336 (release 4.0) | yes | `make fullsize` of release 4.0 |
| Growth of this change against release 4.0, no budget | 28,652 to 29,065 LUT4 and carry halves (+413), the clear handshake on the power-on reset about +410 of it | reported | `make fullsize` |
| 1080p30 relock within two field periods | not possible at 30 frames a second (see Known issues) | no | specification, `loss_midline_p30` |

Full-size use, LUT4 and carry halves against release 4.0: 28,652 to 29,065
(+413), flip-flops 27,621 to 27,885 (+264), block RAMs and multipliers
unchanged (78 and 47). In `vpu_fifo_clear` alone the handshake went from 12
to 20 LUT4 and from 11 to 15 flops a side, and the design has about eighty
FIFO sides.

The review of release 4.0 left one low finding, now closed: the skew report
broke a tie between equal arrivals by the order in which it met them, which
changed with Python's hash seed. Every launching register is now kept in
name order, and six hash seeds on one routed design gave byte-identical
skew, crossing and gate reports (`runs/2026-12-22-merged-flops`).

## Release 4.0

Release 4.0 adds the host tool for bring-up, `vpuctl` in `host/` (its
user guide is `host/README.md`), and runs the whole release again with the
design of release 3.0. The tool reads and writes registers by name with
their fields decoded, dumps every domain, moves memory to and from files in
bursts that never cross a 256-word block, loads the graphics plane, palette,
cells and font at the layout's strides, dumps a frame buffer as raw YCbCr
and as an image, sets up, arms and reads the four trace units into one VCD
file each, runs I2C scripts, and recovers a link that has lost its place
(interface document, Bad and short packets). The register map, the memory
layout's formulas and the probe words have one source,
`host/vpuctl/map.toml`, from which `host/gen_tables.py` writes the tables of
`doc/interface.rst` and `doc/specification.rst` and the testbench's
`tb/regmap.h`. `make host-test` fails when any of them differs from the map.
The testbench gains a simulation link (scenario `link`, `tb/link.h`) that
carries the tool's bytes to its USB FIFO model, so the tool runs unchanged
against the design. The FT232H link for the board has not been run,
because no board is on this machine.

Release 4.0 is commit cd9e661. Every figure in the table comes from that
commit, run in one clean clone with an empty build folder on an otherwise
idle machine: `.ci/run` first, then `make release`
(`runs/2026-12-22-release4`, with the four seeds in
`runs/2026-12-22-release4-fullsize`). In that run `sim-full` and
`host-full` built the full-size binary side by side and one build failed,
ignored by its recipe, before both ran on the other's binary and passed. The
next commit builds it once ahead of both (a Makefile change only). Later
commits change documents and run records.

| Target | Figure | Met | Run |
|---|---|---|---|
| CI (`.ci/run`) on a fresh clone, empty `HOME`, idle machine, twenty minutes | passed in 9 min 17 s | yes | `.ci/run` |
| Top-level testbench against the reference model, both wrapper sets | 877 passed, 0 failed, among them the core reset held during a loss (`tally_loss_core_reset_hold_i60`, `_p30`) | yes | `.ci/run` |
| Host tool against the design over the simulation link, both wrapper sets, 48 x 16 | 46 passed, 0 failed: the whole register map by kind, SOFT_RESET, memory and layers at a raster with padded strides, frame dump, trace, I2C, every status, recovery of cut requests, the CLI | yes | `.ci/run` |
| Host tool unit tests, map against the documents | 94 passed, 3 generated files agree with the map | yes | `.ci/run` |
| Wrapper sets give bit-identical output | equal hashes at clock phase seeds 1 to 4 | yes | `.ci/run` |
| With the tally off, every earlier case keeps its frames | 4,890 of 4,890 job frames of release 1.0 equal | yes | `.ci/run` |
| Planted faults | 12 of 12 rows caught | yes | `make faults` in `.ci/run` |
| Reference model | 70 passed, 0 failed | yes | `.ci/run` |
| Unit suites on every raster and seed | infra 184, capture 227, memory 72, ownership 12, output 26, deinterlacer 4371, compositor 228, trace 112, I2C 78, all passing | yes | `make unit-full` |
| Capture 74.25 MHz | 122.5 to 130.2 MHz, four seeds | yes | `make fullsize` |
| Core 54 MHz | 67.0 to 77.7 MHz, four seeds | yes | same |
| Memory 135 MHz | 145.3 to 149.4 MHz, four seeds | yes | same |
| Output 74.25 MHz | 89.6 to 97.4 MHz, four seeds | yes | same |
| Host 60 MHz | 72.1 to 76.3 MHz, four seeds | yes | same |
| Setup and hold with clock skew | worst setup 0.400 ns (seed 2), worst hold 0.257 ns over the four seeds | yes | same, `skew-seed*.md` |
| Every crossing listed, synchronized and bounded | 261 crossings on each seed | yes | same, `crossings-seed*.md` |
| Clock-gate enables, fanout and worst path | 15 enable registers, 7,174 loads, worst slack 1.076 ns | yes | same, `gates-seed*.md` |
| Bitstream | packed on all four seeds | yes | same |
| I/O budget of every external interface | every margin positive on all four seeds, video-in hold 0.790 ns at worst; assumed figures marked | yes | `fpga/README.md` (I/O timing) |
| Units out of context, a third above their clock | all eight met: deinterlacer 90.7 to 97.6 MHz against 72, compositor 119.4 against 72, field writer group 181.5 to 187.1 against 180 | yes | `make ooc` |
| Core at least 20 frames a second, 1080i60, every layer on with the border lit | 40.79 frames/s; 1080p30 30.00 | yes | `make sim-full` |
| Output underflows and capture overflows | 0 and 0 in both formats | yes | same |
| Input loss at full size with a tally change during it | preview shown 33.1 ms after its write against 57.8 ms; 19,125 output lines, 0 dropped; relock 1.480 field periods | yes | same, `full_loss_1080i60` |
| 1080p graphics plane loaded over the link, composed frames against the model | 2,395,528 host clocks (39.93 ms) against about 39 ms; 4 frames compared, no failure | yes | `make host-full` |
| Trace readout within 5 % of the 30 MB/s reply limit | 73,728 bytes in 147,644 host clocks, 29.96 MB/s | yes | same |
| Line coverage, 90 % | 96.4 % (3597 of 3733 lines) | yes | `make coverage` |
| Smoke cases on the synthesized netlist | 23 cases pass, the lit border (`tally_short`) among them | yes | `make gls` |
| Four-state run, border never enabled and lit | 0 unknown samples in all four rounds | yes | `make xcheck` |
| Deinterlacer quality | unchanged from release 1.0 | yes | `make quality` |
| Ownership models | 3 runs pass, 7 give their expected counterexample | yes | `make model` |
| Graphics unit grows by a tenth at most | 1,497 to 1,625 LUT4 and carry halves against release 1.0, +8.6 % | yes | `make budget` |
| Keyer and blender grows by a tenth at most | 1,871 to 1,913, +2.2 % | yes | same |
| Full-size use grows by the two allowances at most | 28,453 to 28,652, +199 against 336 | yes | `make fullsize` |
| 1080p30 relock within two field periods | not possible at 30 frames a second (see Known issues) | no | specification, `loss_midline_p30` |

The budget table of the tally designs under Release 3.0 stands, because the
RTL of the two units is unchanged and `make budget` gave the same figures.

The review of the host tool's plan found five faults, rows H1 to H5 of
`doc/design_review.rst`, each with its passing case. The review of release
3.0 left three low findings, now closed: the known issues carry the figures
of the release they name, the specification and the interface document
state the window after a core reset held during a loss in which the output
repeats the held frame (row T7a, with LOSS_MATTE set too), and the netlist
smoke test lights the border.

## Release 3.0

Release 3.0 ties the tally border to the edges of the frame, which brings the
graphics unit within its budget, and closes the design again. The border is
four bars whose thickness is set in pairs and rows, TALLY_ORIGIN and
TALLY_SIZE are reserved, and loss jobs now repeat the last job, show the
matte after a core or memory reset during a loss and run again after a
write made during one. It is commit 560dc1c. Every figure in the tables
below comes from that commit, run in one clean clone with an empty build
folder on an otherwise idle machine: `.ci/run` first, then `make release`
(`runs/2026-12-22-release3`, with the four seeds in
`runs/2026-12-22-release3-fullsize`). Later commits change documents and run
records, and add one testbench case with no change of design: T1's gate case
in 1080p30 (`tally_gate_close_last_pair_p30` and its wrapper equivalence),
after which the top-level testbench gives 857 passed and 0 failed.

| Target | Figure | Met | Run |
|---|---|---|---|
| CI (`.ci/run`) on a fresh clone, empty `HOME`, idle machine, twenty minutes | passed in 8 min 49 s | yes | `.ci/run` |
| Top-level testbench against the reference model, both wrapper sets | 852 passed, 0 failed, with the thickness, latency, job-start and loss-job cases of the border | yes | `.ci/run` |
| Wrapper sets give bit-identical output | equal hashes at clock phase seeds 1 to 4 with every gate switching, and with the border lit and closed (`tally_gate_equivalence`) | yes | `.ci/run` |
| With the tally off, every earlier case keeps its frames | 4,890 of 4,890 job frames of release 1.0 equal (`release_frames`) | yes | `.ci/run` |
| Planted faults | 12 of 12 rows caught, the tally row on its rewritten line by the compositor suite | yes | `make faults` in `.ci/run` |
| Reference model | 70 passed, 0 failed, the border at every thickness limit on both axes | yes | `.ci/run` |
| Unit suites on every raster and seed | infra 184, capture 227, memory 72, ownership 12, output 26, deinterlacer 4371, compositor 228, trace 112, I2C 78, all passing | yes | `make unit-full` |
| Capture 74.25 MHz | 116.0 to 127.1 MHz, four seeds | yes | `make fullsize` |
| Core 54 MHz | 67.9 to 75.1 MHz, four seeds | yes | same |
| Memory 135 MHz | 145.7 to 158.8 MHz, four seeds | yes | same |
| Output 74.25 MHz | 94.4 to 101.3 MHz, four seeds | yes | same |
| Host 60 MHz | 74.7 to 76.9 MHz, four seeds | yes | same |
| Setup and hold with clock skew | worst setup 0.533 ns, worst hold 0.183 ns over the four seeds | yes | same, `skew-seed*.md` |
| Every crossing listed, synchronized and bounded | 261 crossings on each seed, one more than release 2.0 for the `stale` flag of the specification | yes | same, `crossings-seed*.md` |
| Clock-gate enables, fanout and worst path | 15 enable registers, 7,177 loads, worst slack 1.078 ns | yes | same, `gates-seed*.md` |
| Bitstream | packed on all four seeds | yes | same |
| I/O budget of every external interface | every margin positive on all four seeds; assumed figures marked | yes | `fpga/README.md` (I/O timing) |
| Units out of context, a third above their clock | all eight met: deinterlacer 90.7 to 97.6 MHz against 72, compositor 114.4 against 72, field writer group 181.5 to 187.1 against 180 | yes | `make ooc` |
| Core at least 20 frames a second, 1080i60, every layer on with the border lit | 40.79 frames/s; 1080p30 30.00 | yes | `make sim-full` |
| Output underflows and capture overflows | 0 and 0 in both formats | yes | same |
| Input loss at full size with a tally change during it | preview shown by a loss job 33.1 ms after its write against 57.8 ms; 19,125 output lines, 0 dropped; relock 1.480 field periods to the first complete field | yes | same, `full_loss_1080i60` |
| Tally change latency | every change within `2 T_job + T_out + A`, A = 313 ns from the specification, in both formats and during a loss | yes | `tally_*` cases of `.ci/run` |
| Line coverage, 90 % | 96.4 % (3597 of 3733 lines) | yes | `make coverage` |
| Smoke cases on the synthesized netlist | 20 cases pass | yes | `make gls` |
| Four-state run, border never enabled and lit | 0 unknown samples in all four rounds | yes | `make xcheck` |
| Deinterlacer quality | unchanged from release 1.0 | yes | `make quality` |
| Ownership models | 3 runs pass, 7 give their expected counterexample | yes | `make model` |
| Graphics unit grows by a tenth at most | 1,497 to 1,625 LUT4 and carry halves, +8.6 % | yes | `make budget` |
| Keyer and blender grows by a tenth at most | 1,871 to 1,913, +2.2 %, with the opaque border only | yes | same |
| Full-size use grows by the two allowances at most | 28,453 to 28,666, +213 against 336 | yes | `make fullsize` |
| 1080p30 relock within two field periods | not possible at 30 frames a second (see Known issues) | no | specification, `loss_midline_p30` |

The budget of the three tally designs, each measured out of context by
`flow/budget.sh` against release 1.0:

| Unit and design | LUT4 and carry halves | FF | DP16KD | MULT18X18D | Fmax (MHz) |
|---|---|---|---|---|---|
| Graphics unit, release 1.0 | 1,497 | 1,212 | 8 | 2 | 119.6 |
| Graphics unit, rectangle with every register read back (not committed) | 1,910 | | | | |
| Graphics unit, rectangle of release 2.0 | 1,749 | 1,644 | 8 | 2 | 119.6 |
| Graphics unit, border tied to the frame, release 3.0 | 1,625 | 1,502 | 8 | 2 | 119.6 |
| Limit | 1,646 | | 8 | 2 | |
| Keyer and blender, release 1.0 | 1,871 | 2,862 | 1 | 21 | 138.9 |
| Keyer and blender, rectangle with the half mix (not committed) | 2,112 | | | | |
| Keyer and blender, release 2.0 | 1,918 | 2,905 | 1 | 21 | 131.9 |
| Keyer and blender, release 3.0 | 1,913 | 2,905 | 1 | 21 | 142.1 |
| Limit | 2,058 | | 1 | 23 | |

The release 1.0 figures are `runs/2026-12-22-budget-baseline`, taken on
2422481 before any tally RTL. The first design and release 2.0 are in
`runs/2026-12-22-budget`, and the third design, with the 29 LUT4 of release
2.0 that no module's synthesis figure held (24 carry cells that nextpnr
inserts, three constant drivers, two misread), in
`runs/2026-12-22-budget-frame-tied`.

## Release 2.0

Release 2.0 adds the tally border, layer 4 of the blender, and loss jobs,
which redraw the held picture while the input is lost when a layer register
is written, and closes the design again. It is commit b5ac67e. Every figure
in the tables below comes from that commit, run in one clean clone with an
empty build folder on an otherwise idle machine: `.ci/run` first, then the
rest of `make release` (`runs/2026-12-22-release2`, with the four seeds in
`runs/2026-12-22-release2-fullsize`). Later commits change documents and run
records, and make one testbench clean-up with no change of result: the
capture clock return after a loss is one bench method, and the compositor
bench writes the tally registers through one function (the 656 top-level
cases, the compositor suite and `full_loss_1080i60` give the release
figures).

| Target | Figure | Met | Run |
|---|---|---|---|
| CI (`.ci/run`) on a fresh clone, empty `HOME`, idle machine, twenty minutes | passed in 15 min 8 s | yes | `.ci/run` |
| Top-level testbench against the reference model, both wrapper sets | 656 passed, 0 failed, with the tally and loss-job cases | yes | `.ci/run` |
| Wrapper sets give bit-identical output | equal hashes at clock phase seeds 1 to 4 with every gate switching, and with the border lit and closed (`tally_gate_equivalence`) | yes | `.ci/run` |
| With the tally off, every earlier case keeps its frames | 4,890 of 4,890 job frames of release 1.0 equal (`release_frames`) | yes | `.ci/run` |
| Planted faults | 12 of 12 rows caught, the new tally row by the compositor suite | yes | `make faults` in `.ci/run` |
| Reference model | 66 passed, 0 failed | yes | `.ci/run` |
| Unit suites on every raster and seed | infra 184, capture 227, memory 72, ownership 12, output 26, deinterlacer 4371, compositor 222, trace 112, I2C 78, all passing | yes | `make unit-full` |
| Capture 74.25 MHz | 120.3 to 126.0 MHz, four seeds | yes | `make fullsize` |
| Core 54 MHz | 68.4 to 79.1 MHz, four seeds | yes | same |
| Memory 135 MHz | 149.6 to 154.0 MHz, four seeds | yes | same |
| Output 74.25 MHz | 98.6 to 115.1 MHz, four seeds | yes | same |
| Host 60 MHz | 79.5 to 87.6 MHz, four seeds | yes | same |
| Setup and hold with clock skew | worst setup 0.644 ns, worst hold 0.172 ns over the four seeds | yes | same, `skew-seed*.md` |
| Every crossing listed, synchronized and bounded | 260 crossings on each seed, the count of release 1.0, since the border adds none | yes | same, `crossings-seed*.md` |
| Clock-gate enables, fanout and worst path | 15 enable registers, 7,173 loads, worst slack 1.119 ns; the tally gate drives 60 loads with 14.688 ns of slack on seed 1 | yes | same, `gates-seed*.md` |
| Bitstream | packed on all four seeds | yes | same |
| I/O budget of every external interface | every margin positive on all four seeds; assumed figures marked | yes | `fpga/README.md` (I/O timing) |
| Units out of context, a third above their clock | all eight met: deinterlacer 90.7 to 97.6 MHz against 72, compositor 122.5 against 72, field writer group 181.5 to 185.6 against 180 | yes | `make ooc` |
| Core at least 20 frames a second, 1080i60, every layer on with the border lit | 40.79 frames/s; 1080p30 30.00 | yes | `make sim-full` |
| Output underflows and capture overflows | 0 and 0 in both formats | yes | same |
| Input loss at full size with a tally change during it | preview shown by a loss job 33.1 ms after its write (bound 55.8 ms); 19,125 output lines, 0 dropped; relock 1.480 field periods to the first complete field | yes | same, `full_loss_1080i60` |
| Tally change latency, CI size | every change within `2 T_job + T_out` in both formats and during a loss | yes | `tally_*` cases of `.ci/run` |
| Line coverage, 90 % | 96.4 % (3610 of 3744 lines) | yes | `make coverage` |
| Smoke cases on the synthesized netlist | 20 cases pass | yes | `make gls` |
| Four-state run, border never enabled and lit | 0 unknown samples in all four rounds | yes | `make xcheck` |
| Deinterlacer quality | unchanged from release 1.0 | yes | `make quality` |
| Ownership models | 3 runs pass, 7 give their expected counterexample | yes | `make model` |
| Graphics unit grows by a tenth at most | 1,497 to 1,749 LUT4 and carry halves, +16.8 % (see Known issues) | no | `make budget` |
| Keyer and blender grows by a tenth at most | 1,871 to 1,918, +2.5 %, with the opaque border only | yes | same |
| Full-size use grows by the two allowances at most | 28,453 to 28,775, +322 against 336 | yes | `make fullsize` |
| 1080p30 relock within two field periods | not possible at 30 frames a second (see Known issues) | no | specification, `loss_midline_p30` |

The budget of the change, measured out of context by `flow/budget.sh`:

| Unit | LUT4 and carry halves | FF | DP16KD | MULT18X18D | Fmax (MHz) |
|---|---|---|---|---|---|
| Graphics unit, release 1.0 | 1,497 | 1,212 | 8 | 2 | 119.6 |
| Graphics unit, release 2.0 | 1,749 | 1,644 | 8 | 2 | 119.6 |
| Limit | 1,646 | | 8 | 2 | |
| Keyer and blender, release 1.0 | 1,871 | 2,862 | 1 | 21 | 138.9 |
| Keyer and blender, release 2.0 | 1,918 | 2,905 | 1 | 21 | 131.9 |
| Limit | 2,058 | | 1 | 23 | |

The release 1.0 figures are `runs/2026-12-22-budget-baseline`, taken on
2422481 before any tally RTL, and the designs tried on the way are in
`runs/2026-12-22-budget`.

## Release 1.0

Release 1.0 is the complete prototype with working trace capture, closed at
full size. It is commit 2422481. Every figure in the table below comes from
that commit, run in one clean clone with an empty build folder on an
otherwise idle machine: `.ci/run` first, then the rest of `make release`
(`runs/2026-12-22-release`, with the four seeds in
`runs/2026-12-22-fullsize`). The commits after it and before the tally
border changed documents (this README,
the run records, the I/O budgets of `fpga/README.md` refreshed from the
release run, one row of the design review) and make two clean-ups with no
change of result: the crossing check shares one cell-name lookup with its
netlist reader (same report on the release netlist), and `make sim-full`
checks the status of each of its runs in a loop. The records of earlier trees stay in `runs/` for comparison.

| Target | Figure | Met | Run |
|---|---|---|---|
| CI (`.ci/run`) on a fresh clone, empty `HOME`, idle machine, twenty minutes | passed in 18 min 21 s | yes | `.ci/run` |
| Top-level testbench against the reference model, both wrapper sets, short frames with stalls, errors, resets and drifting clocks | 526 passed, 0 failed | yes | `.ci/run` |
| Wrapper sets give bit-identical output | equal hashes at clock phase seeds 1 to 4 in both divider phases, with every clock gate switching from job to job | yes | `wrapper_equivalence_*`, `gates_*` cases of `.ci/run` |
| Planted faults | 11 of 11 rows caught, the gated-clock row by `check_clocks` among them | yes | `make faults` in `.ci/run` |
| Reference model | 54 passed, 0 failed | yes | `.ci/run` |
| Unit suites on every raster and seed | infra 184, capture 227, memory 72, ownership 12, output 26, deinterlacer 3771, compositor 174, trace 112, I2C 78, all passing | yes | `make unit-full` |
| Capture 74.25 MHz | 115.5 to 118.6 MHz, four seeds | yes | `make fullsize` |
| Core 54 MHz | 66.3 to 75.5 MHz, four seeds | yes | same |
| Memory 135 MHz | 149.8 to 157.2 MHz, four seeds | yes | same |
| Output 74.25 MHz | 97.5 to 105.4 MHz, four seeds | yes | same |
| Host 60 MHz | 75.6 to 77.7 MHz, four seeds | yes | same |
| Setup and hold with clock skew, every same-clock and related-clock path | worst setup 0.489 ns, worst hold 0.172 ns over the four seeds, skew from the routed clock nets | yes | same, `skew-seed*.md` |
| Every crossing listed, synchronized and bounded | 260 crossings, 0 failures, on each of the four seeds, every multi-bit synchronizer Gray-marked | yes | same, `crossings-seed*.md` |
| Clock-gate enables, fanout and worst path | 14 enable registers, 7,117 loads, worst slack 1.164 ns over the four seeds. The deinterlacer's six enable copies drive 4,981 loads with a worst path of 4.5 to 5.1 ns against 18.5 ns | yes | same, `gates-seed*.md` |
| Bitstream | packed on all four seeds | yes | same |
| Every port on its pin and I/O standard, every clock with its FREQUENCY | 174 of 205 pins, 9 clocks, `check_constraints` passes | yes | `make checks` in `.ci/run` |
| I/O budget of every external interface | every margin positive on all four seeds; assumed figures marked | yes | `fpga/README.md` (I/O timing), from `make fullsize` |
| Units out of context, a third above their clock | all eight units met: deinterlacer 90.4 to 99.7 MHz against 72, compositor 117.8 against 72, field writer group 181.5 to 185.6 against 180, memory channel 255.9 against 180 | yes | `make ooc` |
| Core at least 20 frames a second, 1080i60, every layer on | 40.79 frames/s over one second; 1080p30 30.00 | yes | `make sim-full` |
| Output underflows and capture overflows | 0 and 0 in both formats | yes | same |
| Input loss and return at full size | 0 of 12,375 output lines dropped, relock 1.480 field periods to the first complete field (3.483 to the first output frame from it) | yes | same, `full_loss_1080i60` |
| Output starved past a blanking interval at full size | six stalls, every line's TRS in place, restart rows inside their frames, every later row equal to the reference model | yes | same, `full_starve_*` |
| Line coverage of the RTL by the testbench, 90 % | 96.3 % (3468 of 3603 lines), no file below 84 % | yes | `make coverage` |
| Smoke cases on the synthesized netlist | 20 cases pass | yes | `make gls` |
| Four-state run, no unknown control output after reset | 0 unknown samples of 334,673 and 334,671 in both divider phases | yes | `make xcheck` |
| Deinterlacer quality against progressive sources | static detail and chroma-only edge exact, pan 19.84 dB Y, rotating thin line 36.38 dB Y; intra only, thin line 44.85 dB Y against 43.47 for the line average | yes | `make quality` |
| Ownership models | 3 runs pass, 6 runs give their expected counterexample | yes | `make model` |
| 1080p30 relock within two field periods | not possible at 30 frames a second (see Known issues) | no | specification, `loss_midline_p30` |
| Resources of the complete subsystem | 28,453 LUT4 and carry halves (34 %), 27,265 FF, 78 of 208 DP16KD, 47 of 156 MULT18X18D, 2 PLL, 174 of 205 I/O | | `make fullsize` |

## Known issues

Each item is a missed target, a failing test, a part not yet built or a
weakness found by a run or by reading, with its reason. Figures are from
release 6.1 (commit aaabd49) unless an item names another run.

Missed target:

- 1080p30 relock. A complete frame cannot follow a clock return within two
  field periods at 30 frames a second, and capture cannot even start one
  within exactly two. A clock that returns just under 8.77 us (release and
  arming) before a frame's first active line misses that frame, so capture
  writes again at most 2.0005 field periods (33,342.10 us) after the return.
  The first complete frame ends at most 3.9205 field periods after it. The
  best measured figure is 3.23 field periods in `loss_midline_p30` and
  `loss_midfield_p30`, which return the clock just after a first active
  line. No case returns it at the worst point. The specification records the
  arithmetic. In 1080i60 the full-size loss case relocks in 1.480 field
  periods.

- 1080p25 relock, by the same arithmetic. Capture writes again at most
  2.0007 field periods (40,014.70 us) after the return, and the first
  complete frame ends at most 3.9207 field periods after it. The best
  measured figure is 3.23 field periods in `loss_midline_p25` and
  `loss_midfield_p25`. In 1080i50 the full-size loss relocks in 1.478 field
  periods, and in 1.959 when the clock returns just after a field's first
  active line (`full_loss_i50_first_line`), against the 1.96 that the
  specification derives.

- Earlier cases keep their frames, with one exception. The 50 Hz field rule
  compares every active line's length from EAV to EAV with the field's first,
  and the short and long line injections of `trs_and_line_errors` change that
  length, so their fields now end in error and are lost downstream. That run
  finds 10 of the 21 job frames of release 1.0 on each of its four sets, and
  `release_frames` gives 4,846 of 4,890 found and equal (every other run
  keeps all of its frames, and every frame found is equal). The rule is the
  architecture's, so the change is kept.

Left out:

- The half-transparent tally border. The half mix,
  `b + (((t - b) * 129 + 128) >> 8)` a sample, took the keyer and blender to 2,084 LUT4 and carry
  halves against its limit of 2,058, so the border is opaque only, as the
  architecture allows. The specification says so.

Weaknesses:

- 50 Hz at CI size. The short-frame core takes every 1080i60 field (16.8 us
  apart) against an 18.75 us 1080p50 frame, so `out50_from_i60` drops frames
  there and is checked against the testbench's own drop count;
  `out50_from_i60_core30` runs the core at 30 MHz, so that a job outlasts a
  field as at full size, and requires zero drops. The full-size runs of all
  eight pairings drop none. The input standard changes are run from 60 Hz to
  50 Hz (and back in the vertical interval) only. The wrapper-set hash
  comparison runs over 60 frames in 1080i60 at four clock phase seeds, and
  over 10 frames at seed 1 in the six 50 Hz pairings of the short-frame
  suite. The link builds' source line (80 samples at
  48 pixels) is of neither family, so INPUT_LINE reads family 0 over the
  link, and the tool's named input standards are tested in its unit tests.
  INPUT_LINE reading 0 after a loss hold is checked in the capture unit suite
  only, because the register cannot be read during the hold and a line is
  measured within about a line of the release.
- A STANDARD write while the output is held in reset times out and does not
  land, as every register of a domain in reset. Only a write answered before
  the reset can be pending at the release.
- The tally bound counted in frames was not seen failing when restated in
  time at 1080p60 (`standard_plants.sh`), because no case places a frame
  start between the two bounds. The LOSS_MATTE case with a pending change
  does fail on that restatement.
- In the full-size pairings the channels carry more than the 70 % planning
  figure when the core runs faster than 20 frames a second: channel B 417 and
  423 MB/s from 1080i60 and 1080i50 to 1080p60, channel A 495 to 502 MB/s
  from the interlaced inputs, with no underflow or overflow. The
  specification's bandwidth section gives the long-burst limit of 513 MB/s.
  The full-size runs are on the FPGA wrapper set at seed 1 only.
- `make release` hands its `-j4` slots out in the order of its target list,
  and in the release 6.0 run the full-size simulation binary was still
  compiling when the first slots were given out, so `sim-full` started about
  20 minutes in and set the wall time of 48 min (`runs/2026-12-23-release6`).

- Loss jobs are tested at CI size in both formats and at full size once
  (`full_loss_1080i60`, one preview write). The branch in which a loss job
  turns intra because its F-1 or F-2 slot was granted again is never
  reached, because a new field starts a normal job first, so the testbench
  checks only that a loss job is full while no field has ended since the
  last job started. The testbench reads LOSS_MATTE as it is now rather than
  as it was in each loss. That an abandoned loss job keeps its writes shows
  only in the first frame after the input returns.
- The loss level and stale windows rest on the testbench's model of the
  presence divider's phase, which is checked against the presence toggle
  where the build carries that probe (not on the netlist). The windows after
  a core reset keep the spread of the SOFT_RESET write, from the last byte
  of its request to its reply (about 0.11 us), and the windows after a
  memory reset and the clearing GRANT keep margins of 1 us and 2 us. The
  window edges are probed to the clock in 1080i60 only, and the core-reset
  windows in both formats.
- The host tool's FT232H link has not been run, because no board is on this
  machine. Its pyftdi calls (synchronous FIFO mode, latency timer, reads and
  writes) are written from the package's documentation only. Every other
  command runs against the design over the simulation link.
- The tool's end-to-end cases run at 48 x 16 and, for a plane load and the
  trace readout, at full size. They do not cover a cut write to a RAM data
  register at the top level (the tool's unit tests do, with the address
  register restored), the `recover` command of the CLI, several domains held
  in SOFT_RESET together, I2C at a divider other than the reset value, or the
  VCD files at full size. The upper bounds of FW_DROPPED, JOBS_ABANDONED and
  the error counters are checked only while they read 0.
- A cut write that the zeros complete into a write of another register is
  reported by the recovery, not undone, and a cut load repeats only its
  requests still in flight, so the load must be run again. A 0xFF 0x03 reply
  to one of the tool's own requests is taken as a link out of step, not as a
  BAD_OPCODE status.
- The link builds at 48 x 16 run only the link scenario in CI. The rest of
  the top-level suite fails 34 runs there for reasons of the raster (the
  moving box leaves the picture and gives equal frames, and two cases are
  timed for 64-pixel lines), listed in `tb/README.md`.
- The reference capture leaves the loss hold at the end of the
  specification's release band, computed from the testbench's own clocks,
  and the design's `cap_rst_n` is checked against that band. A release less
  than a line plus the band's width early (about 1.5 us at CI size) cannot
  change the first field captured, so only the band check catches it, and
  that check needs the `cap_rst_n` probe, which the netlist does not carry.
  The return placement assumes nominal line lengths, so a short or long line
  injected just before a return would misplace it. No case does that.
- At CI size `T_rel` is about 3.9 lines, so a field missed in or just after
  the undecided span completes 2.07 field periods after the return. The
  band cases therefore do not apply the two-field relock limit, which is a
  full-size figure.
- The faults planted in the second release's rectangle generator that
  still apply to the four-bar border (a mix stage that trusts the flag
  alone, the colour of the both state, the job copy's timing, the state's
  reset, the clamp) have not been planted again. The new bar counts, inner
  edges, reset colours and reserved writes were seen to fail on planted
  copies of the four-bar generator at 64 x 16, mostly on the FPGA set only
  (`tb/README.md`, compositor suite).
- A capture clock that returns less than 16 capture clocks and three host
  clocks before the trace host's declaration is declared stopped while it
  runs. The record is then taken while the unit writes, so its `S` and `n`
  can come from two different samples, and more than three samples can be
  written before the clock-stop flag stops the unit. No case returns the
  clock in that window (specification, Trace units).
- The top-level short-stop trace cases stop the capture clock only, because
  the other clocks stop only with their PLL, whose lock resets the domain.
  The trace unit suite stops its probed clock with no domain reset.
- A TRS with bad protection bits that closes a short active line pads it
  with no line error. The reference model's tests check this
  (`capture_trs_error_pads_short_line`), and the design's suites close only
  full lines at a bad EAV.
- `stale` is not among the trace probes, because the core and output probe
  words have no free bit. Its synchronized copy is read in the STATUS
  registers only.
- The tally latency is timed from an internal probe of the core register
  bus to the output frame start, which the decoder sees a fixed 3 output
  clocks later, a figure that the testbench measures and holds on every
  frame rather than one the specification gives. The netlist smoke test does
  not run these cases, and lights the border in `tally_short` without
  timing it.
- The tally geometry at CI size (64 x 16) is filled by the reset thickness
  and by the gate case, so those two cases see no geometry fault there. The
  compositor suite's 160 x 272 raster does. Every raster of the testbenches
  has an even pair count and row count, so the one-pair strip of an odd size
  is checked only by the reference model's tests (33 x 15 pairs and rows).
  The top-level thickness cases run with the other layers off.
- `flow/budget.sh` builds each graphics module alone and adds the figures,
  so nothing is optimised across the boundaries between them, and each
  gate's clock is a port of its own there.
- Floorplan. No region constraint is used. The static placer applies
  regions only in its legaliser and did not finish with them, and HeAP,
  which honours them, costs the memory clock 11 to 22 MHz before any region
  is set. Each region of the architecture was routed on its own or in
  groups, and none paid for that loss (`runs/2026-12-21-floorplan`). The
  placement therefore follows the pins, not the architecture's floorplan.
- Clock skew comes from the pips of each routed clock net at the Trellis
  figures, 50 ps for a global pip that the database does not list. The
  delay of the global network's own buffers is in neither the database nor
  nextpnr, so the 0.172 ns worst hold slack with skew (a host-side read
  enable of the capture trace ring, seeds 1 and 2) is also the margin left
  for it. The I/O budgets use the routed insertion only as a lower
  bound and an assumed 3.5 ns as the upper one.
- The I/O budgets rest on assumed device and board figures where the
  Trellis database has none (global network, DCC, PLL outputs, the DELAYG
  tap step), marked (a) in `fpga/README.md`. Video-in hold (0.941 ns at
  worst, seed 3) and USB input hold (1.063 ns) need their input delays of 59 and
  127 taps. The delay a tap is assumed. Before commit 5761923 the shell asked
  for the zero-hold delay in a way that nextpnr overrode with a delay of 0,
  so bitstreams of earlier commits had no input delay.
- The USB bridge learns whether a byte was written one clock later, because
  TXE# and RXF# are taken in their I/O registers. It therefore writes on at
  most every other clock (30 MB/s instead of 60) and resends a refused byte,
  and an arbitrary TXE# pattern can delay a byte without bound. Reads keep
  one byte a clock.
- The output drops a late word and sends black in its place, and the read
  FIFO gives one word a clock, so a backlog shrinks only in the horizontal
  blanking and one late word blanks the rest of its line. A line that starts
  behind flushes the fetch and restarts two lines ahead at full size (seven
  at CI size, where the whole frame is outstanding and a long stall blanks
  the rest of the frame). At full size a short stall with jobs running can
  meet a frame-writer burst and restart two lines later instead of
  recovering at the next line; the full-size starvation cases hold the jobs
  off for their short stalls.
- A register request carries a one-bit tag, so a slave whose clock stops
  within an access and returns after the timeout no longer answers the next
  request with the old data. A clock that stops twice and returns in between
  only while no request is raised can still leave an access held under the
  tag of the next request. A request raised on the first clock edge after a
  domain's release is ignored and times out, as the interface document
  states. At the default REG_TIMEOUT a capture write that times out on a
  stopped clock always meets a declared loss, so the tool's "no loss"
  outcome and a timed-out write that lands are not run (every build keeps
  REG_TIMEOUT at 1024). The write cases take the edges on which SCRATCH and
  the acknowledge move from probes of a control write, because the
  documents do not number them, and their short stops always fall mid-line,
  so the TRS part of the one-per-stop error bound is never reached.
- Crossings are known by the `vpu_crossing` marks on their always blocks.
  The check trusts a Gray mark (a simulation assertion in the trace
  recorder checks the code). Payload stability is asserted in simulation on
  both wrapper sets, not proven. The merged-flop check reads a flop listing
  from a second Yosys run that repeats the main one up to LUT mapping, so it
  relies on Yosys being deterministic and matches registers by name (array
  elements share one name, and merges inside one block are not reported). A
  marked register that synthesis removes as unused fails the check. The
  crossing check does not trace a flop that samples a reset net of its own
  domain, so the `in_reset` synchronizers of the FIFO clear are not in its
  report. The clear handshake's lines and pointer bits are modelled with a
  freedom of one clock each (`fifo_clear` in `make model`) and replayed with
  one- and two-clock delays in the FIFO unit suite. A bit that arrives a
  third clock late, routing skew on top of a late capture, is not modelled,
  and the model holds one FIFO with two-bit pointers and no data.
- Payload hazards outside the checked window: a slave whose clock stops with
  a request in its synchronizer takes it when the clock returns, after the
  bridge has withdrawn it, and a return within a slave clock of the next
  launch could take a half-old, half-new payload (simulation cannot show a
  mixed take). A trace clock returning within a host clock of the 64-clock
  timeout could meet the edge that clears the withdrawn command. The memory
  slave's stale acknowledge is one memory clock long and its margin is not
  measured. The acknowledge window's withdrawal end is never exercised.
- The capture FIFO's memory side now stays open through an input loss and
  closes a few capture clocks after the clock returns, because a reset
  asserted while its clock is stopped raises its request on the third edge
  after the return. The field writer abandons its open field then, not at
  the loss detection.
- The kept error counters sample event flops that the loss hold clears
  asynchronously. That is safe because the hold asserts after the capture
  clock has stopped; a clock that slowed below the detection rate without
  stopping would make it a reset-domain crossing.
- Trace: the top-level status cases find a skewed status only through the
  testbench's skew model, which delays synchronizer bits by writing into
  Verilator's flop state, because Verilator moves every bit of a
  synchronizer together. An ARM written through a soft reset lands 11 to 13
  host clocks after the reset ends, so only the capture unit is armed on the
  exact first clock (at the end of the loss hold). Bits 52:50 and 29:28 of
  the memory probe word give the lowest busy port, so a read burst whose
  data is still arriving hides a higher port's burst. The capture probe
  takes `vin_data` from the pins, one more fabric load on each video input.
- The deinterlacer's opposite-parity term is limited to twice the
  same-parity term, so that static thin lines are never taken for motion. A
  thin line that moves fast enough to leave F0 and F-2 equal is then not seen
  as moving: 1182 of the 1540 combed samples left in the rotating-line
  sequence come from that limit. The pan comes out 0.65 dB below the first
  version in luma, 0.42 dB of it from the intra method on uncorrelated
  texture and 0.23 dB from the motion decision. 163 samples of the thin line
  still take a direction of -2 or 2 with an error above 16, and chroma that
  follows such a direction is only limited to its range
  (`runs/2026-12-21-deint-edge-rule`).
- Full jobs in weave-only and intra-only mode still fetch F-2, so that the
  SDRAM traffic is the same in every mode, and do not use it.
- A registered copy of a gate enable cannot be seen at the deinterlacer's
  ports, because its gated logic idles for a clock at both ends of every
  enable window. Only the clock check's structural test catches it there.
- I2C: every bus time keeps at least 9 % to its limit at the specified
  dividers, counted with the maximum rise and fall times. The benches model
  the rise but not the fall, so the shortest tHIGH, tSU;STA and tSU;STO are
  derived, not simulated. Fast mode runs near 270 kHz, because SDA changes one
  tenth of a bit after SCL falls and must still be valid within tVD;DAT
  with the maximum rise time. A second master on
  SCL is followed in a bit and after a START condition, ends the command
  before a START or STOP condition, and is not watched after a STOP
  condition. Arbitration on SDA is tested on an address bit only.
- The compositor's out-of-context run uses the HeAP placer, because the
  static placer did not finish it on two seeds (two block RAMs kept competing
  for one site). The full-size flow places the whole design with the static
  placer and finishes.
- Yosys leaves the input and output registers of the MULT18X18D unused and
  builds the multiplier pipeline registers in the fabric. The specified
  depth is kept, and timing meets.
- The testbench's gate scenario makes every gate switch but does not observe
  the enable flops, and its mid-job palette case needs two of three attempts
  to split inside a frame. `make sim-full` loads its graphics plane into the
  SDRAM model directly. Only `make host-full` loads a 1080p plane over the
  link (39.93 ms), and it compares 4 composed frames with the model.
- `test_en` of the clock gates is tied low in every test.
- The wrapper equivalence cases cannot judge a clock step in which two
  clocks rise together, because the silicon divider's clock then samples the
  other domain after its update and the FPGA's clock before it. They fail on
  such a step, so they run at clock phase seeds 1 to 4, and the testbench
  holds a drifting capture edge back 1 ps when it would tie with another
  rising edge.
- In simulation the FPGA RAM wrapper gives unknown data on a read of the
  word being written, by the silicon model's rule, so it carries a second
  code branch that synthesis does not see.
- The memory register file needs its slave set to two data stages, and only
  the host unit suite checks that pairing.
- The netlist smoke test simulates block RAMs from their wrapper source,
  because Yosys ships DP16KD only as a black box, and the write-grant
  assertion has no meaning on the netlist. The multiplier model is the
  project's own (`tb/gls/MULT18X18D.sv`).
- Icarus cannot read some constructs of the RTL, so the four-state run
  rewrites them in build copies (`tb/xcheck/icarus_compat.py`).
- Verilator lint passed a declaration-order error that only Yosys
  `read_slang` rejected, so lint alone does not catch that class of error.
- The ring manager checks for room in its GRANT FIFO when it takes a message
  and pushes the GRANT about ten clocks later. A memory reset in between
  drops that GRANT, and the writer's NEED after its reset recovers.
- The ring model has four slots instead of eight and at most three fields a
  capture run, and it does not cover the 16-bit wrap of seq and ord, which
  the specification closes with an epoch advance on every failed field.
- The field writer's head stage and the arbiter's registered mask rest on
  two arguments, that every closure clears a FIFO side before it reopens and
  that a port never closes for a single clock. The FIFO suite and a
  simulation check cover them, and nothing proves them formally.
- BUS_STATUS shows a timeout against a domain in reset for one host clock
  only, and the bridge has no byte timeout.
- The tool's report of a timed-out capture write is tested in the host
  unit tests against the fake bridge only, not over the link, and its CLI
  exit status only through `Device`.
- CI took 10 min 20 s for release 5.0 (10 min 47 s on an idle machine for
  its first run), 9 min 17 s for
  release 4.0, 8 min 49 s for release 3.0, 15 min 8 s for release 2.0 and
  18 min 21 s for release 1.0, because the route time of a seed varies by
  minutes (6.6 min for seed 1 of release 5.0). Place and route is most of
  it and runs on one core, so CI time follows the router more than the
  tests. Since release 5.0 the longest path is the route of fault row 13,
  which drops a `keep` and needs a placed design of its own. CI runs only the unit suites that planted rows name, so a change to the infra,
  capture, deinterlacer, memory, ownership or output unit is tested in CI
  by the top-level testbench alone until `make unit` is run.
- The four domain register files (`rtl/host/regs_*.sv`) repeat one counter
  and read-multiplexer structure, `vpu_top.sv` instantiates the port
  bridges of channels A and B in two near-identical loops, and scenarios of
  `tb/vpu_tb.cpp` repeat one set-up shape. The trace and I2C unit suites
  repeat one build-and-run script and harness pattern. A shared module or
  script would serve each, and they are left as written.
