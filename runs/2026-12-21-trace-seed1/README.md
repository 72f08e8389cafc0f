# Trace units in the whole design, seed 1, 2026-12-21

We placed and routed the whole design with the four trace units once, on
seed 1, with `make synth route checks SEED=1` and three nextpnr threads. The
RTL is that of ad03e6b. The crossing report of the final check is kept beside
this note. The other three seeds and the bitstream were not run.

## Crossing check

The first route (RTL of 786da0f) gave 441 crossing errors. Synthesis keeps
few names of the trace host's registers, and the check then found the held
record and the request settings under names made up from neighbouring cells,
some of them in other units. Ten more came from the check itself, which took
the read port of a block RAM to be the one whose data pins have loads, while
a 36-bit FIFO block reads through both. It now takes the write port from the
clock that launches the data pins. The settings and the record now sit in
modules of their own (`trace_request`, `trace_record`), and the check knows
them by module, as it knows the register slave. It also lists every block RAM
whose ports sit in two domains, by the module that drives its read address.

The second route (ad03e6b) left two errors, both on the triple-buffer FIFO:

```
unsynchronized output to core at vpu.control.buffer: not in the crossing table (2 bits, 2.38 ns, skew 0.00 ns)
```

One FIFO slot register carried only a library source attribute, and its
output net also had a made-up name under `vpu.control`, which the check took
for a `core_ctrl` register. The check now prefers a register's own net name.
The same route then passes:

```
check_crossings: 193 crossings, 193 pass
```

| Check on the seed-1 route | 786da0f | ad03e6b | ad03e6b, check of 437b6a0 |
|---|---|---|---|
| Crossings listed | 622 | 195 | 193 |
| Not in the table | 431 | 2 | 0 |
| Errors in all | 441 | 2 | 0 |

The trace rows bound the request settings at 3.48 to 3.74 ns of skew 2.72 to
2.98 ns, against 7.41 ns for the memory unit, and the held records at 1.50 to
2.11 ns against the same bounds.

## Timing and resources

| Clock | Target (MHz) | Reached (MHz) |
|---|---|---|
| capture | 74.25 | 122.7 |
| memory | 135.0 | 131.8 |
| core | 54.0 | 87.0 |
| output | 74.25 | 108.6 |
| host | 60.0 | 83.7 |

The memory clock misses by 2.4 %. Its worst path is the memory register
file's read multiplexer, 7.6 ns of which 6.1 ns is routing, the path that was
already worst on seed 4 of `runs/2026-12-21-fullsize-headfetch`. No trace
path is among the worst. The design uses 18,544 TRELLIS_COMB, 16,549
TRELLIS_FF and 60 DP16KD, 28 of them for the trace rings (the core's ring
keeps four blocks while its compositor and I2C probe bits are tied off).
Hold and the bitstream were not checked.
