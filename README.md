# polska-vpu

FPGA prototype of the video subsystem of a broadcast format converter. The
subsystem captures 1080i60 or 1080p30 from a 20-bit BT.1120 port, stores every
field in SDRAM, deinterlaces it with a motion-adaptive filter, writes the
frames into a triple buffer and holds 1080p60 at the output, repeating or
dropping whole frames. The RTL in `rtl/` is the tape-out source, two pixels a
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
| `ref/` | C++ reference model and its unit tests |
| `model/` | Murphi models of the field ring and the triple buffer |
| `tb/` | top-level Verilator testbench, unit suites in `tb/unit/`, coverage, netlist and four-state runs |
| `flow/` | synthesis, place and route, checks, planted faults, out-of-context scripts |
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
| `make fullsize` | four seeds side by side, bitstream, figures and a record in `runs/` | release |
| `make ooc` | every unit alone, out of context, a third above its clock | release |
| `make sim-full` | one second of 1080i60 and of 1080p30 at full size | release |
| `make model` | the Murphi models (Debian package rumur) | release |
| `make unit-full` | unit suites on every raster and seed | release |
| `bash tb/coverage/run.sh` | line coverage of the testbench | release |
| `bash tb/gls/run.sh` | smoke case on the synthesized netlist | release |
| `bash tb/xcheck/run.sh` | four-state run in Icarus | release |

`build/` holds every result, keyed by the content of its inputs, so a stage
reruns only when an input changes.

## Status

Figures are from commit 3fafbab unless a row names 5230b17 or bae8e80. The
RTL of 5230b17 (and of bae8e80) adds to that of 3fafbab the two-stage
decode of wide FIFO pointers, the registered select of the memory register
file and the collision rule of the FPGA RAM model, and the rows that name
only 3fafbab were not repeated on it. The run records are in `runs/`.
Earlier figures of the RTL before the write FIFO's head-fetch change are
kept in `runs/2026-12-21-fullsize`.

| Target | Figure | Met | Run |
|---|---|---|---|
| CI (`make ci`) on a fresh clone, empty `HOME` | passed in 16 min 33 s (19 min 15 s on 3fafbab beside a full-size run) | yes | `.ci/run` on cbb40b5 |
| Top-level testbench, both wrapper sets, short frames | 238 passed, 0 failed | yes | `make test` on bae8e80 |
| Wrapper sets give bit-identical output | equal hashes over 60 frames from the same clock edges, both divider phases on both sets at clock phase seeds 1 to 4, no step in which two clocks rise | yes | `wrapper_equivalence_phase0`, `_phase1`, `wrapper_equivalence_seed2_phase0` to `_seed4_phase1` in `make test` on bae8e80 |
| Unit suites | infra 176, memory 72, capture 227, output 22, ownership 12, deinterlacer 63 (CI set), all passing | yes | `make test` on bae8e80 |
| Reference model | 34 passed, 0 failed | yes | `make test` on bae8e80 |
| Unit suites on every raster and seed | deinterlacer 318 passed over five rasters (32 x 8 to 1920 x 16) and three seeds, other suites as in CI | yes | `make unit-full` on a fresh clone of 19ab34d, with the 64 x 16 raster run again alone after its build was interrupted. The deinterlacer suite's sources have not changed since |
| Planted faults | 7 of 7 active rows caught (one row equivalent) | yes | `make faults` in CI on 3fafbab |
| Capture 74.25 MHz | 133.4 to 140.4 MHz, four seeds of 3fafbab; 145.3 and 138.9 MHz, seeds 3 and 4 of 5230b17 | yes | `runs/2026-12-21-fullsize-headfetch`, `runs/2026-12-21-fullsize-memmargin` |
| Core 54 MHz | 87.7 to 92.8 MHz, four seeds of 3fafbab; 86.4 and 88.3 MHz, seeds 3 and 4 of 5230b17 | yes | same |
| Memory 135 MHz | 152.4 and 151.6 MHz, seeds 3 and 4 of 5230b17 (135.8 and 137.2 on 3fafbab); seeds 1 and 2 not repeated | yes, by 12 % or more on the seeds run | same |
| Output 74.25 MHz | 106.0 to 110.4 MHz, four seeds of 3fafbab; 110.1 and 105.4 MHz, seeds 3 and 4 of 5230b17 | yes | same |
| Host 60 MHz | 91.8 to 102.9 MHz, four seeds of 3fafbab; 105.8 and 105.0 MHz, seeds 3 and 4 of 5230b17 | yes | same |
| Hold on every clock | worst 0.201 ns, four seeds of 3fafbab; 0.307 ns, seeds 3 and 4 of 5230b17 | yes, without clock skew | same |
| Every crossing synchronized and bounded | 154 crossings, 0 failures, four seeds of 3fafbab and seeds 3 and 4 of 5230b17 | yes | same |
| Bitstream | packed on all four seeds of 3fafbab and on seeds 3 and 4 of 5230b17 | yes | same |
| Every port on its pin and I/O standard | 174 of 205 pins, `check_constraints` passes | yes | `make checks` |
| Units out of context, a third above their clock | all eight units met on 5e44032, the closest the field writer group at 181.5, 184.1 and 184.8 MHz against 180 | yes | `make ooc` on a fresh clone of d3aa57d, the trace unit repeated on 1f52988 (`runs/2026-12-21-ooc-complete`) |
| Core at least 20 frames a second, 1080i60 | 47.98 frames/s over one second | yes | `runs/2026-12-21-sim-full`, repeated on 3fafbab |
| Output underflows and capture overflows | 0 and 0 in both formats | yes | same |
| Line coverage of the RTL by the testbench, 90 % | 96.1 % (3352 of 3488 lines), no file below 80 % | yes | `tb/coverage/run.sh` on a fresh clone of cedccf5 (`runs/2026-12-21-release-checks`) |
| Smoke cases on the synthesized netlist | 20 cases of `i60`, `keys` and `layers` pass | yes | `tb/gls/run.sh` on a fresh clone of cedccf5 |
| Four-state run, no unknown control output after reset | 0 unknown samples in both divider phases, with every clock gate opened | yes | `tb/xcheck/run.sh` on a fresh clone of cedccf5 |
| Ownership models | 3 runs pass, 6 runs give their expected counterexample | yes | `runs/model`, repeated with `make model` on a fresh clone of 88ed539 |
| Resources of the main path | 16,221 LUT4 and carry halves, 13,676 FF, 32 DP16KD, 8 MULT18X18D, 2 PLL on 5230b17 (16,209 and 13,496 on 3fafbab) | | `runs/2026-12-21-fullsize-memmargin` |

## Known issues

Each item is a missed target, a failing test, a part not yet built or a
weakness found by a run or by reading, with its reason.

Not yet built:

- Keyer and four-layer blender, graphics plane and palette, character layer.
  The deinterlacer feeds the frame writer directly, and channel A port 4 is
  tied off. Their budgets (13,000 LUTs, 20 RAMs, 50 multipliers) are unused.
- I2C master. Its pins are placed and released (`i2c_scl_oe`, `i2c_sda_oe`
  tied low).
- The core trace unit's compositor and I2C probe bits are tied to zero in
  `vpu_top.sv` through named placeholders, so synthesis keeps only 4 of the
  core ring's 8 blocks until they are driven.
- The reference model stops at the deinterlacer output. The keyer and
  blender arithmetic of the specification is not in it yet. With every layer
  register at its reset value the specified blender passes the video
  unchanged, so the model's frames are what the finished design must write in
  that state.
- Region constraints. nextpnr-ecp5 reads none from the LPF, and the flow does
  not yet set them another way, so the placement is one band across the
  middle of the device instead of the floorplan of the architecture. Every
  clock meets without them.

Failing tests:

- Trace unit suite, 92 passed and 8 failed. `clock_stop_during_capture`
  and `clock_return_in_reset` (four runs each) expect the one-clock sample
  alignment that the specification gave before the recorder's second probe
  register. The specification now states two clocks, and the suite has still
  to follow it. The silicon runs of the first case also read an unknown word
  at index 0, from the silicon RAM model's collision test while the probed
  clock is stopped with its write enable high.

Missed targets:

- Memory clock with the trace units, seed 1 only: 131.8 MHz against 135 on
  ad03e6b. The worst path is the memory register file's read multiplexer
  (`regs_memory` behind `vpu_reg_slave`, 6.1 ns of 7.6 ns in routing), the
  path that was already worst on seed 4 of
  `runs/2026-12-21-fullsize-headfetch`. Capture reached 122.7, core
  87.0, output 108.6 and host 83.7 MHz. The other seeds were not run.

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

- The memory clock was placed and routed again only on seeds 3 and 4 after
  the two-stage pointer decode and the registered select of the memory
  register file (152.4 and 151.6 MHz). Seeds 1 and 2 of that RTL have not
  been run. Its worst paths are now a reset fanout to an SDRAM I/O register
  and a command FIFO count into a message register's clock enable, both
  mostly routing.
- Hold slack comes from nextpnr's SDF, which has no clock insertion delay,
  so clock skew is not in the figure.
- The I/O budgets in `fpga/README.md` rest on assumed device and board
  figures, marked there. nextpnr gives no clock-to-pin figure for an I/O
  register.
- The wrapper equivalence cases cannot judge a clock step in which two
  clocks rise together, because the silicon divider's clock then samples the
  other domain after its update and the FPGA's clock before it. They fail on
  such a step, so they run at clock phase seeds 1 to 4, which have none. The
  drifting capture clock can bring one (seed 5 has one in i60).
- With `+seed=8` the i60 scenario fails `r11_write_grant` on both sets: the
  bridge's head assertion fires on the first memory clock, before the reset
  has reached flops whose random power-up state the assertion reads. A
  planted change of the FPGA reset synchronizer moved the same failure to
  seed 1. The assertion is not qualified by reset.
- The netlist smoke test simulates block RAMs from their wrapper source,
  because Yosys ships DP16KD only as a black box, and the write-grant
  assertion has no meaning on the netlist. The multiplier model is the
  project's own (`tb/gls/MULT18X18D.sv`), and a model that ignores the
  operands' signedness passes every case, because the design keeps only
  product bits that do not depend on it.
- Icarus cannot read three constructs and evaluates a fourth differently
  from Verilator (a continuous assignment that calls a function), so the
  four-state run rewrites them in build copies. Its SDRAM model reads words
  never written as 0, and its character window covers the whole frame,
  because a pair outside the window multiplies an unwritten cell's unknown
  colour by 0.
- In the coverage build every scenario run with `+seed=3` fails at 0 us on
  the port bridge's head assertion (46 case results), while the plain build
  passes at that seed. It is the same unqualified power-up assertion as at
  `+seed=8`.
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
  and read-multiplexer structure, registered in two stages in the memory
  domain only, and `vpu_top.sv` instantiates the port
  bridges of channels A and B in two near-identical loops. A shared module
  would serve both, and they are left as written.
- The crossing check knows the trace payloads by their modules
  (`trace_request`, `trace_record`) and a dual-clock block RAM by the module
  that drives its read address, because synthesis renames most trace
  registers. A register added to those modules would be trusted as payload.
- A trace unit's acknowledge and levels share one synchronizer, and the host
  relies on the acknowledge rising a probed clock after the levels. The skew
  between those bits is not bounded by the crossing check.
- Bits 52:50 and 29:28 of the memory probe word give the lowest port whose
  burst is in progress, so a read burst whose data is still arriving hides a
  higher port's burst on the bus.
- The capture probe word takes `vin_data` straight from the input pins, one
  more fabric load on each video input beside its capture register.
- In the short-frame testbench with seeds 2 and 3, the USB model sees both
  sides drive the data pins for up to 21 ns before the first reset has taken
  effect. No case counts it.
