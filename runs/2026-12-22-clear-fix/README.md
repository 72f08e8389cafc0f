# FIFO clear handshake fix, CI size, 2026-12-22

The Murphi model of the clear handshake found the RTL of release 4.0 unsafe
under a reset inside a handshake (see the specification, Model of the clear
handshake). A side reset while it waited for `clear_ack` to fall lost
`wait_ack_low` and its acknowledge synchronizer, raised `clear_req` again,
took the stale `clear_ack` of the previous handshake and cleared while the far
side could already be open. Keeping only `wait_ack_low` moved the fault to the
acknowledging side, which dropped `clear_ack` on its own reset.

## Fix

Every handshake flop of `vpu_fifo_clear` and both line synchronizers now take
the power-on reset of their own domain, and the domain reset reaches them only
as `in_reset`, through a two-flop synchronizer on that power-on reset. A reset
raises `clear_req` on an edge of the side's own clock, never while
`wait_ack_low` is set, and a reset after the side's own clear sets `want` for
one more handshake. `settled` and `far_pending` stay on the domain reset, so a
side still closes at once. `vpu_top` gets `mem_por_n`, `mem_por_b_n`,
`core_por_n` and `out_por_n`. Capture uses `cap_por_n` and the host side
`host_rst_n`.

Three things go beyond the rules we started from:

- `reset_unseen`, a third flop on the domain reset, keeps `settled` low until
  `in_reset` has shown the reset. A reset shorter than two clocks can
  otherwise be released before `in_reset` rises when its first synchronizer
  flop misses the assertion, and the side opens for one clock with no
  handshake. The new case `tb_fifo_short_reset` of the FIFO unit suite
  forces that miss. Without the term, the six cases with the missed sample
  fail on both wrapper sets and the six others pass:

  ```
  FAIL write side, reset 100 ps after an edge, first sample missed: reset side opened 2 times, the first before its clear
  6 passed, 6 failed
  ```

- `vpu_sync` keeps every copy (`keep` on its always block, in both wrapper
  sets). Synthesis had merged the `in_reset` synchronizers of every FIFO side
  of a domain into one, and the memory one set the worst memory path through
  a 3.3 ns route to the far bridges.
- The bridges of channel B take the memory power-on reset from
  `mem_por_b_sync`. With the copies kept, the single `mem_por_n` net went
  through one inverter in the centre of the device to 384 LSR inputs and
  missed the memory clock.

## Runs

The old figures come from an export of ac05520 (`git archive`) built in an
empty folder, and the new ones from this branch. `make implement` ran at CI
size on seed 1 with four nextpnr threads. Seeds 2 and 3 of the last netlist
were placed and routed with `flow/pnr.sh` and two threads.

| Run | ac05520 | b302b36 | keep | ebeb559 |
|---|---|---|---|---|
| FIFO unit suite (`tb/unit/infra/run.sh`) | 184 of 184 | 184 of 184 | | 208 of 208 |
| Top level, both wrapper sets (`make tb-test`) | 881 of 881 | 881 of 881 | | 881 of 881 |
| LUT4 after synthesis | 18,970 | 19,323 | 19,375 | 19,378 |
| Carry cells (CCU2C) | 3,484 | 3,482 | 3,484 | 3,482 |
| Flip-flops after synthesis | 27,811 | 27,951 | 28,065 | 28,067 |
| Block RAMs, multipliers | 78, 47 | 78, 47 | 78, 47 | 78, 47 |
| Memory clock, seed 1 (MHz) | 144.05 | 135.65 | 132.05 | 134.10 |
| Core, output, host, capture (MHz) | 72.79, 97.49, 81.19, 120.15 | 70.10, 100.04, 69.24, 120.99 | 74.57, 90.95, 75.90, 123.40 | 71.77, 97.64, 79.87, 121.65 |
| Crossings listed and passed | 264 | 270 | not run | 272 |

"keep" is b302b36 with the `keep` on `vpu_sync` and no `mem_por_b_sync`,
which was not committed. Its crossing check did not run, because the pack
stopped on the missed clock. The FIFO unit suite of ebeb559 includes the 24
new short reset cases. The eight new crossing rows are the four power-on
synchronizers, each from `reset_n` and from the PLL lock. No row comes from
the `in_reset` synchronizers, because they sample a reset of their own domain.

The seed 1 worst memory paths were:

```
b302b36  vpu.capture_fifo.u_rclear.u_reset_sync.stage -> g_bridge_b[1] write_fifo rgray   3.325 ns of route from the merged flop
keep     vpu.mem_por_sync.stage -> inverter at X60/Y45 -> g_bridge_b[0] read_fifo LSR     3.109 + 3.602 ns of route
ebeb559  vpu.writer.burst_end ... -> vpu.writer.burst_end CE                               five LUTs, 6.16 ns of route
```

On ebeb559 seeds 2 and 3 pass every clock, with the memory clock at 152.63
and 151.29 MHz. The other checks passed on b302b36 and again on ebeb559:
`make lint` clean, `make unit-mem` 72 of 72, `unit-capture` 227 of 227,
`unit-ownership` 12 of 12, `make link-test` 46 of 46, and `make xcheck` with
0 unknown control samples in all four of its runs (154 s). The planted fault
of `tests/mutations/table.tsv` on `if (req_cleared) begin` is still caught by
the top level (`silicon/char_edges`, output ran past 64 MB).

## Behaviour that changed

- A reset now closes the far side two or three far clocks after the third
  edge of the reset side, where the old request rose at once. In
  `s2_core_reset_in_write_burst_b` the memory side of the frame writer's write
  FIFO closes later, so more of the burst in flight is written and fewer
  words go out masked (5 against 12 on every seed and both wrapper sets).
  The case passes, because it accepts any count.
- The capture FIFO stays open on its memory side through an input loss and
  closes a few capture clocks after the clock returns, so the field writer
  abandons its open field then. No top-level case depended on the closure at
  loss detection, and none was changed.

## Failed or not run

- `make implement` fails at CI size on seed 1 on ebeb559: the memory clock
  reaches 134.10 MHz against 135.01 MHz on a field writer path that the
  change does not touch, and `make pack` stops. b302b36 passes at
  135.65 MHz with the merged synchronizer as its worst path, a margin that
  we do not expect to hold at full size.
- No full-size run was made, so the release figures, the four seeds of
  `make fullsize` and the reset route spread in the FPGA notes are those of
  release 4.0.
- `make faults`, `make coverage`, `make gls` and `make model` were not run.
  The replay cases of the model's traces are not on this branch.
