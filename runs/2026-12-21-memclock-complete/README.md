# Memory clock on the complete design, 2026-12-21

The first full-size route of the complete design (RTL of 62a017b, with the
compositor, trace units, I2C master and the new deinterlacer) missed the
memory clock on both seeds it ran, 125.0 and 124.1 MHz against 135 MHz,
while every other clock met. We closed it in three routes of seeds 1 and 3
with `RUN_NAME=fwclock SEEDS="1 3" make fullsize`. The last one, on 3b43133
(RTL of b3df5a9), is the one that counts. Its record and crossing reports
were written outside the tree. Endpoints were listed from the routed SDF
with `TimingGraph` and named with `Identity` from `flow/timing.py`.

## Causes and fixes

- The field writer moved its line and address registers on `burst_end`,
  which is `push && burst_last`, three or four LUTs deep. The enable reached
  about a hundred flops spread over 23 columns and 23 rows (8.0 to 8.2 ns,
  6.9 ns of it routing). These registers now move one clock after the burst
  end. Push drives only the burst counter, `lines_full`, `cmd_valid` and the
  flag of that clock. The command copies the burst while its last word
  waits, and DRAIN leaves on a registered acknowledge flag instead of an
  eight-bit compare.
- The registers are stale in the clock after a burst end. No burst can end
  in that clock, because a burst end needs `cmd_valid` low and sets it, and
  a far reset that clears it sends the writer to `ST_IDLE`. The down counter
  of the next burst is loaded at the burst end itself, so the stale length is
  never read. An END word waits that clock before it is checked against
  `line`, and `lines_full` still follows the burst end at once. A simulation
  check fails if a burst ends in that clock. It fired when the `cmd_valid`
  term was taken out of `push_allowed`, and the unit suite failed five DONE
  cases when the END wait was taken out.
- The write FIFO head register took its enable through the open flag of the
  clear handshake (6.6 to 6.8 ns on ports A0 and A3). The head stage now
  follows `rd_en` alone, since every closure clears that side before it
  opens. The write count picks between two counts formed from flops, so a
  push no longer ripples through the subtraction (command FIFO of A0,
  7.4 ns).
- The arbiter's burst mask took the late port opens (7.7 ns). It now takes
  the registered opens, a clock behind. Every pop, push and acknowledge
  still takes the open itself, and a check fails on a port closed for one
  clock only.
- The SDRAM pin registers were reset from the centre of the device (7.4 ns to
  `sda_dqm[2]`). Each channel's pins now take the memory reset through a
  synchronizer of their own, two clocks later, and the trace unit takes its
  own copy of the command pins. Synthesis merged identical synchronizers,
  so the wrappers keep every copy.
- The second route showed two paths that the others had hidden: the memory
  trace unit's stop decision through a twelve-bit compare (7.4 ns on seed 3)
  and the round-robin pick, mapped as a ripple of eight LUTs (7.1 ns). The
  compare is now a flag beside the trigger index, and the pick is found in
  parallel. The new pick gives the same winner as the old one for all 4096
  patterns of eligible ports and last grant.

## Memory clock

| Route | RTL | Seed 1 | Seed 2 | Seed 3 | Endpoints over 6.6 ns |
|---|---|---|---|---|---|
| First full-size route | 62a017b | 125.0 | 124.1 | | 72 and 102 |
| Field writer, FIFO head and count, mask | d90d0a8 | 135.9 | | 136.2 | 42 and 26 |
| Pin synchronizers kept apart | 4cb668b | 124.1 | | 135.5 | 12 and 8 |
| Pin reset from the memory reset, trace stop flag, pick | b3df5a9 | 151.7 | | 166.7 | 2 and 0 |

Figures are in MHz against 135.01 MHz. In the second route the pin
synchronizers were merged into the memory domain's, so all 42 endpoints of
seed 1 and 18 of the 26 of seed 3 were I/O resets. In the third, the pin synchronizer sat in
the centre next to its input and its output also reset the trace copies of
the pins (8.06 ns). The two endpoints left on seed 1 are the arbiter's binary
winner (6.83 and 6.74 ns). Nothing of the field writer is above 6.0 ns on
either seed, and its worst is 5.95 ns.

```
Info: Max frequency for clock               '$glbnet$mem_clk': 151.65 MHz (PASS at 135.01 MHz)
Info:      setup  0.00  6.59 Source vpu.channel_a.winner_TRELLIS_FF_Q_2.DI
Info: 1.84 ns logic, 4.76 ns routing
Info: Max frequency for clock               '$glbnet$mem_clk': 166.67 MHz (PASS at 135.01 MHz)
```

| Clock (MHz) | Target | Seed 1 | Seed 3 |
|---|---|---|---|
| capture | 74.25 | 126.7 | 139.0 |
| core | 54.00 | 74.4 | 73.4 |
| memory | 135.01 | 151.7 | 166.7 |
| output | 74.25 | 104.3 | 106.9 |
| host | 60.00 | 81.9 | 75.0 |

Both seeds were packed, 205 crossings pass on each, the gate report's worst
slack is 1.03 and 1.38 ns, and worst hold slack in the memory domain is
0.359 ns. Out of context the field writer group reaches 181.5, 184.1 and
184.8 MHz on seeds 1 to 3 and the memory channel 255.9 MHz.

## Checks and what was not run

- The unit suites of capture (227), FIFO and host (182), memory (72) and
  trace (112) and the top-level testbench (466 cases) pass.
- Seeds 2 and 4 were not routed on the final RTL. Before and after are
  therefore on different seed pairs except seed 1.
- The pick was compared with the old one in a separate simulation, not in
  the flow. The other changes are covered by the suites only.
- The pins of each channel leave reset two memory clocks after the rest of
  the domain, as the specification now states.
