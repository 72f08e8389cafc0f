# Release checks on the complete design, 2026-12-21

The three testbench release checks were run on a fresh clone of commit
cedccf5, which holds the RTL, testbench and flow of integration commit
1f52988. That tree has the compositor, the trace units, the I2C master, the
gated deinterlacer, the two-stage Gray decode and the memory-clock changes of
the field writer.

```
bash tb/xcheck/run.sh
JOBS=3 bash tb/gls/run.sh
JOBS=3 bash tb/coverage/run.sh
```

| Check | Main path (3fafbab) | Complete design, first run | Complete design, final |
|---|---|---|---|
| Four-state run | 0 of 78,473 samples unknown in each phase | could not run, exit 2 | 0 of 334,673 and 334,671 samples unknown, 11 jobs, 16 frame starts |
| Netlist smoke test | 5 cases pass | could not run, exit 2 | 20 cases pass (i60 5, keys 9, layers 6) |
| Line coverage, 90 % | 95.2 % (2009 of 2111 lines) | 87.7 % (3043 of 3471 lines), before the new top-level cases | 96.1 % (3352 of 3488 lines) |

## Four-state run

Icarus stopped on the trace readout of `host_top.sv`:

```
compat/host_top.sv:694: error: This assignment requires an explicit cast.
```

A conditional between two enum values assigned to an enum needs a cast in
Icarus 13, so `icarus_compat.py` now adds one. The run then passed, but only
because nothing happened in it. The video input carried no timing
references, so no field was captured, no job ran and no gate of the
deinterlacer, compositor, I2C master or trace units ever opened. The
testbench now replays interlaced frames from the reference model, answers
both SDRAM buses, switches every layer on over USB after two jobs without
them, starts an I2C write and arms and reads the trace units. It fails
unless the jobs, the I2C write and the trace reads actually happen.

That exposed three more things, in order:

- The first job never finished (`core STATUS 00000008`, JOBS 0). Icarus
  evaluates a continuous assignment that calls a function only when an
  argument changes, and `want0 = pick_ring0(cmd_line0, cmd_line1)` in
  `deint_reader.sv` read the job counts inside the function, so the F0
  reader never asked for a line. `icarus_compat.py` now turns such
  assignments into `always_comb`. The RTL has since passed the counts as
  arguments as well.
- The output pixels were then unknown from the first job frame on (6,496
  samples). With the character window one cell wide, pairs outside it read
  unwritten cells, and the blender multiplied their unknown colour by an
  alpha of 0. In silicon that product is 0, so this is pessimism of the
  four-state model and not a fault. The testbench now covers the whole frame
  with the window, and no RTL was changed for it.
- The first job frame stayed unknown (528 samples). The character layer was
  still off in that job, and its colour registers, never clocked since
  power-up behind the closed gate, were multiplied by a scale of 0. The
  keyer and blender now force both operands of a disabled layer to 0, and
  the run fails on the earlier `keyer_blender.sv` with 2,640 unknown samples.

## Netlist smoke test

Synthesis stopped before the netlist was written:

```
ERROR: Assertion failed: selection contains 61 elements instead of the asserted 10: vpu_top/o:probe_* ...
```

The job signals were brought out as `probe_*` ports, and the compositor, I2C
master and output trace probes in `vpu_top` now match that name too. The job
signals now come out as `gls_job_*`. The netlist has 47 MULT18X18D, against
8 before, and 18 of them take signed operands. The smoke case `i60` runs with
every layer off, which keeps the keyer and blender multipliers at zero
operands, so the `keys` and `layers` scenarios now run beside it. A
multiplier model with product bit 0 held at 0 passed `i60` and `layers` and
failed 7 of the 9 `keys` cases:

```
CASE chroma_key_radius FAIL ... output frame 34 (line 1 at 543.489 us) matches no job in order; closest job 30 (last shown 26) differs in 96 words
```

A model that ignores SIGNEDA and SIGNEDB passed all 20 cases. Every product
the design keeps fits the low bits that do not depend on the operands' sign,
so the two models cannot be told apart on this netlist.

## Coverage

The report left any listed file without coverage points out of the total. A
unit that dropped out of the build would then raise the figure: the merged
data of the first run without the points of `i2c_master.sv` gave 91.2 %
instead of 87.7 %. The report now fails with exit 2 when a listed file holds
procedural code and has no points.

The final figure is 96.1 % (3352 of 3488 lines). No file is below 80 %.
The lowest are `i2c_master.sv` (83.3 %), `output_frame_reader.sv` (87.0 %),
`gfx_layer.sv` (87.1 %) and `host_top.sv` (89.6 %). The compositor, keyer and
blender, trace units, `deint_arith.sv` and `vpu_dcfifo.sv` are fully covered.
The uncovered lines of the new units fall into three groups.

Functions the top-level cases never use:

| File | Lines | What is missing | Case that would cover it |
|---|---|---|---|
| `i2c_master.sv` | 111 | I2C_DIVIDER below the minimum | a command after a divider write of 0 |
| `i2c_master.sv` | 127, 340 to 344 | arbitration lost on a data bit | target driving SDA low while the master sends a 1 |
| `i2c_master.sv` | 128, 304 to 307, 329 to 332, 362 to 366 | bus error and failed STOP in a recovery | core reset in a READ with SDA held low after it (planned `i2c_core_reset_recovery`) |
| `i2c_master.sv` | 130 | rejected command status | command written while busy (planned `i2c_busy_rejected`) |
| `i2c_master.sv` | 255 to 259 | START alone, bus kept for a repeated START | a command with only bit 8 set |
| `gfx_layer.sv`, `char_layer.sv` | 64, 65 and 39, 40 | pair with one transparent pixel | palette entry with alpha 0 beside a visible one (planned `gfx_palette_pair_rule`), a cell with background clear |
| `gfx_layer.sv` | 161 to 165 | word arriving in the clock the holder is drained | read data back to back with the blender taking pairs |
| `host_top.sv` | 509, 510 | TRACE_READ out of range | TRACE_READ with `start + count` above 2047 or unit above 3 |

Paths that the CI raster cannot reach. They need a frame wider than 1024
pixels or taller than 16 rows, which only the unit suites and the full-size
runs use:

- `gfx_layer.sv` 107 to 110, a graphics row split at a 256-word block
- `deint.sv` 568, 600 to 602, a history line split at a 256-word block
- `char_layer.sv` 57, 58, the base of a second row of cells

Defensive and dead code:

- `gfx_layer.sv` 139 drops read words that arrive after a job abort. A core
  reset or abort while port 4 has reads outstanding would reach it.
- `i2c_master.sv` 239 to 245 ends a command when a target stretches SCL past
  the timeout, which needs a target that holds SCL low.
- `i2c_master.sv` 288, 350 and 370 are `default` branches of the quarter
  counter that no state reaches.
- `deint_reader.sv` 68 is a branch on a parameter, never taken in the
  instances without a second ring.

## Bad inputs

| Check | Bad input | Result |
|---|---|---|
| four-state | `i2c_master.sv` without the reset of `sda_oe` | 264 unknown samples in each phase, exit 1 |
| four-state | `keyer_blender.sv` of c5de57f | 2,640 unknown samples in each phase, exit 1 |
| four-state | tree of 8dfc01b without the `always_comb` rewrite | first job never ended, trace bytes unknown, exit 1 |
| netlist | multiplier product bit 0 held at 0 | 7 of 9 `keys` cases failed, exit 1 |
| netlist | multiplier signedness ignored | all 20 cases pass, not detectable here |
| coverage | merged data without the points of `i2c_master.sv` | exit 2 |

## Failed or not checked

- In the coverage build every scenario run with `+seed=3` fails at 0 us on
  the port bridge's head assertion (46 cases on both wrapper sets). The
  plain testbench build passes i60 at that seed. Coverage instrumentation
  changes the random power-up values, and the assertion reads flops before
  the power-up reset has reached them. The coverage figure counts these runs.
- The netlist run simulates block RAMs from the wrapper source and the
  multipliers from the project's own model, as before.
- The four-state run reads SDRAM words never written as 0, so it cannot see
  unknown data taken from uninitialised SDRAM.
- The same three checks on integration commit 5e44032, the tree before the
  reset synchronizer change, gave the same figures. A full disk on the build
  machine stopped none of them, and the out-of-context runs it stopped were
  repeated.
