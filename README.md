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

Figures are from commit 3fafbab, whose RTL differs from the current tree
only in one comment, unless a row says otherwise. The run records are in `runs/`. Earlier figures of the RTL
before the write FIFO's head-fetch change are kept in
`runs/2026-12-21-fullsize`.

| Target | Figure | Met | Run |
|---|---|---|---|
| CI (`make ci`) on a fresh clone, empty `HOME` | passed in 16 min 33 s (19 min 15 s on 3fafbab beside a full-size run) | yes | `.ci/run` on cbb40b5 |
| Top-level testbench, both wrapper sets, short frames | 167 passed, 0 failed | yes | `make test` in CI on 3fafbab |
| Wrapper sets give bit-identical output | equal hashes over 60 frames, divider in both phases | yes | `wrapper_equivalence_phase0`, `_phase1` |
| Unit suites | infra 161, memory 72, capture 227, output 22, ownership 12, deinterlacer 63 (CI set), all passing | yes | `make test` in CI on 3fafbab |
| Unit suites with the trace units | infra 167, memory 72, capture 227, output 22, ownership 12 passing, trace 92 passed and 8 failed (see known issues); deinterlacer and I2C suites not run | no | `make unit-<name>` on the trace branch after the merge of the suites |
| Top-level testbench with the trace units | 167 passed, 0 failed | yes | `make tb-test` on 10c03cd |
| Reference model | 34 passed, 0 failed | yes | `make -C ref test` in CI on 3fafbab |
| Unit suites on every raster and seed | deinterlacer 318 passed over five rasters (32 x 8 to 1920 x 16) and three seeds, other suites as in CI | yes | `make unit-full` on a fresh clone of 19ab34d, with the 64 x 16 raster run again alone after its build was interrupted. The deinterlacer suite's sources have not changed since |
| Planted faults | 7 of 7 active rows caught (one row equivalent) | yes | `make faults` in CI on 3fafbab |
| Capture 74.25 MHz | 133.4 to 140.4 MHz, four seeds | yes | `runs/2026-12-21-fullsize-headfetch` |
| Core 54 MHz | 87.7 to 92.8 MHz, four seeds | yes | same |
| Memory 135 MHz | 135.8 to 144.2 MHz, four seeds | yes, by 0.6 % on seed 3 | same |
| Output 74.25 MHz | 106.0 to 110.4 MHz, four seeds | yes | same |
| Host 60 MHz | 91.8 to 102.9 MHz, four seeds | yes | same |
| Hold on every clock | worst 0.201 ns, four seeds | yes, without clock skew | same |
| Every crossing synchronized and bounded | 154 crossings, 0 failures, four seeds | yes | same |
| Every crossing with the trace units | 193 crossings, 0 failures, with the trace request, record and ring rows and every dual-clock block RAM listed | yes, seed 1 only | `make synth route checks SEED=1` on ad03e6b, check as of 437b6a0 |
| Bitstream | packed on all four seeds | yes | same |
| Every port on its pin and I/O standard | 174 of 205 pins, `check_constraints` passes | yes | `make checks` |
| Units out of context, a third above their clock | all six units met, the field writer group at 183.4 to 184.5 MHz against 180 | yes | `make ooc` on 3fafbab, `runs/2026-12-21-ooc` |
| Trace unit out of context, at each probed domain's target beside the 80 MHz host | probed clock 244.6 MHz (targets 99, 180, 72, 99), host 229.7 MHz, the same placement in all four runs, 470 LUT, 765 FF, 8 DP16KD | yes | `make ooc-trace` on 10c03cd |
| Core at least 20 frames a second, 1080i60 | 47.98 frames/s over one second | yes | `runs/2026-12-21-sim-full`, repeated on 3fafbab |
| Output underflows and capture overflows | 0 and 0 in both formats | yes | same |
| Line coverage of the RTL by the testbench, 90 % | 95.2 % (2009 of 2111 lines) | yes | `tb/coverage/run.sh` on a fresh clone of 3fafbab |
| Smoke case on the synthesized netlist | 5 cases pass | yes | `tb/gls/run.sh` on a fresh clone of 3fafbab |
| Four-state run, no unknown control output after reset | 0 unknown samples in both divider phases | yes | `tb/xcheck/run.sh` on a fresh clone of 3fafbab |
| Ownership models | 3 runs pass, 6 runs give their expected counterexample | yes | `runs/model`, repeated with `make model` on a fresh clone of 88ed539 |
| Resources of the main path | 16,209 LUT4 and carry halves, 13,496 FF, 32 DP16KD, 8 MULT18X18D, 2 PLL | | `runs/2026-12-21-fullsize-headfetch` |
| Resources with the trace units | 18,544 TRELLIS_COMB, 16,549 FF, 60 DP16KD, 8 MULT18X18D, 2 PLL (nextpnr utilisation) | | seed-1 route of ad03e6b |

## Known issues

Each item is a missed target, a failing test, a part not yet built or a
weakness found by a run or by reading, with its reason.

Not yet built:

- Keyer and four-layer blender, graphics plane and palette, character layer.
  The deinterlacer feeds the frame writer directly, and channel A port 4 is
  tied off. Their budgets (13,000 LUTs, 20 RAMs, 50 multipliers) are unused.
- I2C master. Its pins are placed and released (`i2c_scl_oe`, `i2c_sda_oe`
  tied low).
- Top-level cases of the trace units (`trace_capture_survives_loss`,
  `trace_stop_on_domain_reset`, `trace_read_not_stopped`,
  `trace_pretrigger`). Design review finding R13 is exercised only by the
  trace unit suite.
- The core trace unit's compositor and I2C probe bits are tied to zero in
  `vpu_top.sv` through named placeholders, so synthesis keeps only 4 of the
  core ring's 8 blocks until they are driven.
- The reference model stops at the deinterlacer output. The keyer and
  blender arithmetic of the specification is not in it yet. With every layer
  register at its reset value the specified blender passes the video
  unchanged, so the model's frames are what the finished design must write in
  that state.
- The testbench cases of these units are planned in `tb/README.md` and not
  yet written.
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
  field periods at 30 frames a second. Capture writes again within two, and
  the first complete frame came 3.23 field periods after the return in
  `loss_midline_p30` (3.96 at worst). The specification records the
  arithmetic.

Weaknesses:

- The memory clock meets by only 0.6 % on seed 3 (135.8 MHz). Its worst path
  there is the Gray decode of the synchronized read pointer in the read FIFO
  of port A1, which synthesis maps as a ripple of nine LUTs because the
  mapper's depth target is set by the slower core logic. A design-wide delay
  target for the mapper lost two seeds and was not kept
  (`runs/2026-12-21-abc9-delay`). A decode split over two clocks is the
  planned fix.
- Hold slack comes from nextpnr's SDF, which has no clock insertion delay,
  so clock skew is not in the figure.
- The I/O budgets in `fpga/README.md` rest on assumed device and board
  figures, marked there. nextpnr gives no clock-to-pin figure for an I/O
  register.
- The wrapper equivalence cases pass on exactly equal clock edges. A head
  register on every RAM FIFO changed the repeat and drop pattern between the
  two wrapper sets, so the comparison is sensitive to the order of
  coincident edges.
- The netlist smoke test simulates block RAMs from their wrapper source,
  because Yosys ships DP16KD only as a black box, and the write-grant
  assertion has no meaning on the netlist. The multiplier model is the
  project's own (`tb/gls/MULT18X18D.sv`).
- Icarus cannot read two constructs (a whole unpacked array assigned in
  `deint_arith.sv`, a select of a packed 2-D array element in `host_top.sv`),
  so the four-state run rewrites them in build copies.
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
