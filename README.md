# polska-vpu

FPGA prototype of the video subsystem of a broadcast format converter. The
subsystem captures 1080i60 or 1080p30 from a 20-bit BT.1120 port and stores
every field in SDRAM. A motion-adaptive deinterlacer measures motion against
the two previous fields and a stored history and mixes weave with
edge-directed interpolation. A keyer and four-layer blender lay the video over
a matte and under a palettized graphics plane and a character window. The
finished frames go into a triple buffer, and the output holds 1080p60,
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
| `model/` | Murphi models of the field ring and the triple buffer |
| `tb/` | top-level Verilator testbench, unit suites in `tb/unit/`, coverage, netlist and four-state runs |
| `flow/` | synthesis, place and route, checks, planted faults, out-of-context scripts |
| `tests/cases/` | test inputs the project generates (deinterlacer cases and quality sequences) |
| `tests/mutations/` | planted-fault table |
| `runs/` | records of the runs that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

```
make ci
```

It lints both file lists, runs the reference model's tests, the top-level
testbench with both wrapper sets and the unit suites of the compositor, the
trace units and the I2C master, synthesizes and places the whole design at
full size on the committed seed, packs it, runs the constraint, clock-source
and crossing checks, and the planted-fault table. `.ci/run` installs what it
needs, works with an empty `HOME` and runs `make -k -j4 ci`.

| Target | Runs | Where |
|---|---|---|
| `make lint` | Verilator lint of both file lists | CI |
| `make test` | reference model, top-level testbench, unit suites `compose`, `trace` and `i2c` | CI |
| `make pack` | synthesis, place and route of the committed seed, bitstream | CI |
| `make checks` | pin plan, `check_constraints`, `check_clocks`, `check_crossings` | CI |
| `make faults` | every active row of the planted-fault table | CI |
| `make unit` | all nine unit suites on their small rasters, among them `infra`, `capture`, `deint`, `mem`, `ownership` and `output`, which CI leaves out | release |
| `make fullsize` | four seeds side by side, bitstream, crossing and gate reports, a record in `runs/` | release |
| `make ooc` | every unit alone, out of context, a third above its clock | release |
| `make sim-full` | one second of 1080i60 and of 1080p30 at full size with every layer on | release |
| `make model` | the Murphi models (Debian package rumur) | release |
| `make unit-full` | unit suites on every raster and seed | release |
| `make -C ref quality` | deinterlacer quality sequences and PSNR table | release |
| `bash tb/coverage/run.sh` | line coverage of the testbench | release |
| `bash tb/gls/run.sh` | smoke cases on the synthesized netlist | release |
| `bash tb/xcheck/run.sh` | four-state run in Icarus | release |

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

The timings and the estimate for an idle machine are in
`runs/2026-12-21-ci-time`.

## Status

Figures are from commit b762a99 unless a row names another. Its RTL adds to
that of 1f52988 the memory-clock changes of `runs/2026-12-21-memclock-complete`
(field writer, FIFO head and count, arbiter mask and pick, SDRAM pin resets,
trace stop flag). Rows that name 1f52988 were not repeated on it. The run
records are in `runs/`, and the records of earlier trees stay there for
comparison.

| Target | Figure | Met | Run |
|---|---|---|---|
| CI (`make ci`) on a fresh clone, empty `HOME` | passed in 16 min 48 s with other runs on the machine (load average 9 to 38), 5128 s of CPU; 15.5 to 18 min expected on an idle machine | yes, not timed idle | `make -k -j4 ci` on a fresh clone of 4f1bc37 (`runs/2026-12-21-ci-time`) |
| Top-level testbench, both wrapper sets, short frames | 466 passed, 0 failed | yes | `make test` on 5e44032 |
| Wrapper sets give bit-identical output | equal hashes at clock phase seeds 1 to 4 in both divider phases, with every clock gate switching from job to job, and no step in which two clocks rise | yes | `wrapper_equivalence_*`, `gates_*` cases of `make test` on 5e44032 |
| Unit suites (`make unit`) | infra 182, memory 72, capture 227, output 22, ownership 12, deinterlacer 645, compositor 174, trace 112, I2C 66, all passing | yes | `make -k -j4 ci` on a fresh clone of dbc3d8e, which still ran every suite |
| Reference model | 53 passed, 0 failed | yes | `make -C ref test` on 5e44032 |
| Deinterlacer suite on every raster and seed | 3231 passed, 0 failed over five rasters (32 x 8 to 1920 x 16), three seeds and both wrapper sets | yes | `tb/unit/deint/run.sh` with the unit-full rasters on the deinterlacer of e44bf3e, whose RTL is the one in 1f52988 (the RTL of every later commit) |
| Planted faults | 11 of 11 active rows caught (one row equivalent), among them the rows for the keyer and blender, the trace trigger and the I2C master, each caught by its unit suite | yes | `make faults` in the CI run of 4f1bc37 above |
| Capture 74.25 MHz | 126.7 to 139.0 MHz, four seeds | yes | `runs/2026-12-21-fullsize-final` |
| Core 54 MHz | 71.8 to 74.9 MHz, four seeds | yes | same |
| Memory 135 MHz | 151.7 to 166.7 MHz, four seeds (124.1 to 137.7 before the memory-clock changes, `runs/2026-12-21-fullsize-complete`) | yes | same |
| Output 74.25 MHz | 103.6 to 106.9 MHz, four seeds | yes | same |
| Host 60 MHz | 75.0 to 81.9 MHz, four seeds | yes | same |
| Hold on every clock | worst 0.201 ns, four seeds | yes, without clock skew | same |
| Every crossing synchronized and bounded | 205 crossings, 0 failures, on each of the four seeds | yes | same |
| Clock-gate enables, fanout and worst path | 14 enable registers, 7,078 loads, worst slack 1.026 ns over the four seeds. The deinterlacer's six enable copies drive 4,957 loads with a worst path of 4.6 ns against 18.5 ns (seed 1) | yes | same, `gates-seed*.md` |
| Bitstream | packed on all four seeds | yes | same |
| Every port on its pin and I/O standard | 174 of 205 pins, `check_constraints` passes | yes | `make checks` |
| Units out of context, a third above their clock | all eight units met on 5e44032: deinterlacer 90.9 to 100.3 MHz against 72, compositor 117.8 against 72, field writer group 181.5 to 184.8 against 180, one trace unit 244.6 against each domain's target; on the final RTL the field writer group reached 181.5 to 184.8 and the memory channel 255.9 against 180; with the range test of the intra rule the deinterlacer gives 90.4 to 99.7 | yes | `runs/2026-12-21-ooc-complete`, `runs/2026-12-21-memclock-complete`, `runs/2026-12-21-deint-edge-rule` |
| Core at least 20 frames a second, 1080i60, every layer on | 40.79 frames/s over one second with both keys, the graphics plane fetched on channel A and the character window on; 1080p30 30.00 | yes | `make sim-full` on 1f52988, `runs/2026-12-21-sim-full-complete`, not repeated on the final RTL |
| Output underflows and capture overflows | 0 and 0 in both formats | yes | same |
| Line coverage of the RTL by the testbench, 90 % | 96.1 % (3352 of 3488 lines), no file below 80 % | yes | `tb/coverage/run.sh` on a fresh clone of cedccf5, whose RTL and testbench are those of 1f52988 (`runs/2026-12-21-release-checks`), not repeated on the final RTL |
| Smoke cases on the synthesized netlist | 20 cases pass (i60, keys, layers) on the netlist with all 47 multipliers | yes | `tb/gls/run.sh` on a fresh clone of cedccf5, whose RTL and testbench are those of 1f52988 (`runs/2026-12-21-release-checks`) |
| Four-state run, no unknown control output after reset | 0 unknown samples of 334,673 and 334,671 in both divider phases, with every layer, the I2C master and the trace units working | yes | `tb/xcheck/run.sh` on a fresh clone of cedccf5, whose RTL and testbench are those of 1f52988 (`runs/2026-12-21-release-checks`) |
| Deinterlacer quality against progressive sources | static detail exact, chroma-only edge exact and free of combs, pan 19.84 dB Y, rotating thin line 36.38 dB Y (first version 20.49 and 33.46); intra only, thin line 44.85 dB Y against 43.47 for the line average | yes | `runs/2026-12-21-deint-edge-rule` |
| Ownership models | 3 runs pass, 6 runs give their expected counterexample | yes | `runs/model`, repeated with `make model` on a fresh clone of 88ed539 |
| Resources of the complete subsystem | 27,974 LUT4 and carry halves (33 %), 27,156 FF, 78 of 208 DP16KD, 47 of 156 MULT18X18D, 2 PLL, 174 of 205 I/O | | `runs/2026-12-21-fullsize-final` |

## Known issues

Each item is a missed target, a failing test, a part not yet built or a
weakness found by a run or by reading, with its reason.

Not yet built:

- The tally-border layer that the requirements add after the first release.
Missed targets:

- 1080p30 relock. A complete frame cannot follow a clock return within two
  field periods at 30 frames a second, and capture cannot even start one
  within exactly two. A clock that returns just under 8.77 us (release and
  arming) before a frame's first active line misses that frame, so capture
  writes again at most 2.0005 field periods (33,342.10 us) after the return.
  The first complete frame ends at most 3.9205 field periods after it, and
  came 3.23 field periods after it in `loss_midline_p30`, which returns the
  clock just after a first active line. No case returns it at the worst
  point. The specification records the arithmetic.

Weaknesses:

- Region constraints. `fpga/regions.py` applies the six regions of the
  architecture's floorplan through nextpnr, but none is kept. They need the
  HeAP placer, which alone costs the memory clock 11 to 22 MHz, and the
  channel, host and core regions each made a clock fail on some seed. The
  placement is therefore the static placer's, which puts capture and the
  output beside their banks but does not follow the floorplan exactly
  (`runs/2026-12-21-floorplan`).
- The deinterlacer's opposite-parity term is limited to twice the
  same-parity term, so that static thin lines are never taken for motion. A
  thin line that moves fast enough to leave F0 and F-2 equal is then not seen
  as moving: 1182 of the 1540 combed samples left in the rotating-line
  sequence come from that limit. Without it the static sequence falls from
  exact to 20.7 dB. The pan comes out 0.65 dB below the first version in
  luma, 0.42 dB of it from the intra method on uncorrelated texture, where no
  direction and no filter beats a line average, and 0.23 dB from the motion
  decision (`runs/2026-12-21-deint-quality`, `runs/2026-12-21-deint-edge-rule`).
- A registered copy of a gate enable cannot be seen at the deinterlacer's
  ports, because its gated logic idles for a clock at both ends of every
  enable window. Only the clock check's structural test catches it there.
- Full jobs in weave-only and intra-only mode still fetch F-2, so that the
  SDRAM traffic is the same in every mode, and do not use it.
- The compositor's out-of-context run uses the HeAP placer, because the
  static placer did not finish it on two seeds (two block RAMs kept competing
  for one site). The full-size flow places the whole design with the static
  placer and finishes.
- Yosys leaves the input and output registers of the MULT18X18D unused and
  builds the multiplier pipeline registers in the fabric. The specified
  depth is kept, and timing meets.
- Crossings: the check knows a crossing only by the marks on its always
  blocks. A flop that synthesis merges with an identical flop of another
  block keeps the mark of one of them, which is not checked. The two lines of
  a FIFO's clear handshake now pass through separate one-bit synchronizers,
  as before without a bound on the skew between them, and no proof shows
  that the clear protocol needs no order between the two.
- I2C: every bus time keeps at least 9 % to its limit at the specified
  dividers, counted with the maximum rise and fall times. The benches model
  the rise but not the fall, and their master reads a rising line at
  0.3 VDD, the earliest the specification allows, so the latest reading
  (at 0.7 VDD) is derived, not simulated. Fast mode runs near 270 kHz. A
  second master on SCL is followed in a bit and after a START condition,
  ends the command before a START or STOP condition, and is not watched
  after a STOP condition. Arbitration on SDA is tested on an address bit
  only.
- Trace: that the state code and acknowledge change one bit a clock is
  checked by an assertion in the recorder, in simulation, and by the
  top-level trace_status cases under a skew model of the host-side
  synchronizers. Bits 52:50 and 29:28 of the memory probe word give the lowest busy port, so a read burst whose data is
  still arriving hides a higher port's burst. The capture probe takes
  `vin_data` from the pins, one more fabric load on each video input. An ARM
  in the first clock after the probed domain's reset is not tested.
- The testbench's gate scenario makes every gate switch but does not observe
  the enable flops, and its mid-job palette case needs two of three attempts
  to split inside a frame. At full size the graphics plane is loaded into the
  SDRAM model directly rather than over USB, which would take 35 ms.
- `test_en` of the clock gates is tied low in every test.
- The wrapper equivalence cases cannot judge a clock step in which two
  clocks rise together, because the silicon divider's clock then samples the
  other domain after its update and the FPGA's clock before it. They fail on
  such a step, so they run at clock phase seeds 1 to 4, which have none. The
  drifting capture clock can bring one (seed 5 has one in i60).
- In simulation the FPGA RAM wrapper gives unknown data on a read of the
  word being written, by the silicon model's rule, so it carries a second
  code branch that synthesis does not see.
- The memory register file needs its slave set to two data stages, and only
  the host unit suite checks that pairing.
- Hold slack comes from nextpnr's SDF, which has no clock insertion delay,
  so clock skew is not in the figure.
- The I/O budgets in `fpga/README.md` rest on assumed device and board
  figures, marked there. nextpnr gives no clock-to-pin figure for an I/O
  register.
- The netlist smoke test simulates block RAMs from their wrapper source,
  because Yosys ships DP16KD only as a black box, and the write-grant
  assertion has no meaning on the netlist. The multiplier model is the
  project's own (`tb/gls/MULT18X18D.sv`).
- Icarus cannot read some constructs of the RTL, so the four-state run
  rewrites them in build copies (`tb/xcheck/icarus_compat.py`).
- The output drops a late word and sends black in its place, and the read
  FIFO gives one word a clock, so a backlog shrinks only in the horizontal
  blanking. One late word therefore blanks the rest of its line. A line
  that starts behind flushes the fetch, which waits for every requested word
  (up to 1024) before it restarts two lines ahead at full size and seven at
  CI size. In the output unit suite a stall from a frame start to the
  middle of row 2 left rows 0 to 4 black and rows 5 to 7 complete on the
  1200 x 8 raster.
- A register request carries a one-bit tag, so a slave whose clock stops
  within an access and returns after the timeout no longer answers the next
  request with the old data. A clock that stops twice and returns in between
  only while no request is raised can still leave an access held under the
  tag of the next request. The held access itself is executed late, so a
  timed-out write can take effect when the clock returns.
- The ring manager checks for room in its GRANT FIFO when it takes a message
  and pushes the GRANT about ten clocks later. A memory reset in between
  drops that GRANT, and the writer's NEED after its reset recovers.
- The ring model has four slots instead of eight and at most three fields a
  capture run, and it does not cover the 16-bit wrap of seq and ord, which
  the specification closes with an epoch advance on every failed field.
- The four domain register files (`rtl/host/regs_*.sv`) repeat one counter
  and read-multiplexer structure, and `vpu_top.sv` instantiates the port
  bridges of channels A and B in two near-identical loops. The trace and
  I2C unit suites repeat one build-and-run script and harness pattern. A
  shared module or script would serve each, and they are left as written.
- The field writer's head stage and the arbiter's registered mask rest on
  two arguments, that every closure clears a FIFO side before it reopens and
  that a port never closes for a single clock. The FIFO suite and a
  simulation check cover them, and nothing proves them formally.
- CI took 16 min 48 s and 19 min 2 s on a shared machine and was not timed
  on an idle one. Place and route of seed 1 is about three quarters of it and runs on
  one core, so a design that lengthens the route by a fifth takes CI past
  twenty minutes again.
- CI no longer runs the infra, capture, deinterlacer, memory, ownership and
  output unit suites. A change to those units is tested in CI only by the
  top-level testbench until `make unit` is run.
- The sim-full, coverage, netlist and four-state figures are of 1f52988 and
  were not repeated on the memory-clock changes. The top-level testbench
  and every unit suite pass on the final RTL.
