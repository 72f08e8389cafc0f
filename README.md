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
testbench with both wrapper sets, every unit suite, synthesizes and places the
whole design at full size on the committed seed, packs it, runs the
constraint, clock-source and crossing checks, and the planted-fault table.
`.ci/run` installs what it needs and works with an empty `HOME`.

| Target | Runs | Where |
|---|---|---|
| `make test` | reference model, top-level testbench, unit suites | CI |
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

## Status

Figures are from commit b762a99 unless a row names another. Its RTL adds to
that of 1f52988 the memory-clock changes of `runs/2026-12-21-memclock-complete`
(field writer, FIFO head and count, arbiter mask and pick, SDRAM pin resets,
trace stop flag). Rows that name 1f52988 were not repeated on it. The run
records are in `runs/`, and the records of earlier trees stay there for
comparison.

| Target | Figure | Met | Run |
|---|---|---|---|
| CI (`make ci`) on a fresh clone, empty `HOME` | passed in 33 min 6 s, with the four-seed full-size run on the same machine for most of it | yes, above the twenty minutes aimed at | `.ci/run` on a fresh clone of b762a99 |
| Top-level testbench, both wrapper sets, short frames | 466 passed, 0 failed | yes | `make test` on 5e44032 |
| Wrapper sets give bit-identical output | equal hashes at clock phase seeds 1 to 4 in both divider phases, with every clock gate switching from job to job, and no step in which two clocks rise | yes | `wrapper_equivalence_*`, `gates_*` cases of `make test` on 5e44032 |
| Unit suites (CI set) | infra 182, memory 72, capture 227, output 22, ownership 12, deinterlacer 645, compositor 174, trace 112, I2C 66, all passing | yes | `make test` on 5e44032 |
| Reference model | 53 passed, 0 failed | yes | `make -C ref test` on 5e44032 |
| Deinterlacer suite on every raster and seed | 3231 passed, 0 failed over five rasters (32 x 8 to 1920 x 16), three seeds and both wrapper sets | yes | `tb/unit/deint/run.sh` with the unit-full rasters on the deinterlacer of e44bf3e, whose RTL is the one in 1f52988 (the RTL of every later commit) |
| Planted faults | 10 of 10 active rows caught (one row equivalent), among them the new rows for the keyer and blender, the trace trigger and the I2C master, each caught by its unit suite | yes | `make faults` in the CI run above |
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
| Units out of context, a third above their clock | all eight units met on 5e44032: deinterlacer 90.9 to 100.3 MHz against 72, compositor 117.8 against 72, field writer group 181.5 to 184.8 against 180, one trace unit 244.6 against each domain's target; on the final RTL the field writer group reached 181.5 to 184.8 and the memory channel 255.9 against 180 | yes | `runs/2026-12-21-ooc-complete`, `runs/2026-12-21-memclock-complete` |
| Core at least 20 frames a second, 1080i60, every layer on | 40.79 frames/s over one second with both keys, the graphics plane fetched on channel A and the character window on; 1080p30 30.00 | yes | `make sim-full` on 1f52988, `runs/2026-12-21-sim-full-complete`, not repeated on the final RTL |
| Output underflows and capture overflows | 0 and 0 in both formats | yes | same |
| Line coverage of the RTL by the testbench, 90 % | 96.1 % (3352 of 3488 lines), no file below 80 % | yes | `tb/coverage/run.sh` on a fresh clone of cedccf5, whose RTL and testbench are those of 1f52988 (`runs/2026-12-21-release-checks`), not repeated on the final RTL |
| Smoke cases on the synthesized netlist | 20 cases pass (i60, keys, layers) on the netlist with all 47 multipliers | yes | `tb/gls/run.sh` on a fresh clone of cedccf5, whose RTL and testbench are those of 1f52988 (`runs/2026-12-21-release-checks`) |
| Four-state run, no unknown control output after reset | 0 unknown samples of 334,673 and 334,671 in both divider phases, with every layer, the I2C master and the trace units working | yes | `tb/xcheck/run.sh` on a fresh clone of cedccf5, whose RTL and testbench are those of 1f52988 (`runs/2026-12-21-release-checks`) |
| Deinterlacer quality against progressive sources | static detail exact, chroma-only edge exact and free of combs, pan 19.93 dB Y, rotating thin line 35.04 dB Y (first version 20.49 and 33.46) | yes | `runs/2026-12-21-deint-quality` |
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
  exact to 20.7 dB. Edge-directed interpolation also loses to a plain line
  average on thin lines (36.3 against 40.4 dB, intra only), and the pan comes
  out 0.6 dB below the first version in luma (`runs/2026-12-21-deint-quality`).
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
- I2C: fast mode at 74.25 MHz keeps SCL low 1.32 us, 20 ns above the 1.3 us
  minimum, and the SDA hold at the FPGA's reset divider is 3.44 us against a
  3.45 us maximum. Only the start of a quarter waits for SCL high, so a
  second master pulling SCL low within a quarter is not seen. The target
  models have zero rise times, and arbitration is tested on an address bit
  only.
- Trace: the crossing check knows the trace payloads by their modules
  (`trace_request`, `trace_record`) and a dual-clock block RAM by the module
  that drives its read address, because synthesis renames most trace
  registers. A register added to those modules would be trusted as payload.
  A unit's acknowledge and levels share one synchronizer, and the skew
  between those bits is not bounded by the check. Bits 52:50 and 29:28 of the
  memory probe word give the lowest busy port, so a read burst whose data is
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
- The underflow debt is paid only on clocks that show no FIFO word. A line
  that ends with more debt than its horizontal blanking starts misaligned.
  The testbench stays within that limit.
- A register slave whose clock stops within an access without a reset, and
  returns after the host's timeout, answers the next request with the old
  data. Input loss resets capture within 2.4 us, well before the 17 us
  timeout, so the case needs a clock that stops without a loss.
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
- CI took 33 min 6 s with a full-size run beside it, against 16 min 33 s
  for the main path alone. The testbench grew from 167 to 466 cases, three
  unit suites joined, and the route of the complete design and the planted
  faults' routes take longer. It was not timed on an idle machine.
- The sim-full, coverage, netlist and four-state figures are of 1f52988 and
  were not repeated on the memory-clock changes. The top-level testbench
  and every unit suite pass on the final RTL.
