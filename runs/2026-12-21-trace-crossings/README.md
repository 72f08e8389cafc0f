# Trace status code and crossing marks, seed 1, 2026-12-21

We placed and routed the whole design four times on seed 1 with four nextpnr
threads, to see the crossing check fail on the old trace status and on a
planted register, and then pass on the new RTL. The last route is
`make synth route checks` on 5550f08, and its crossing report is kept beside
this note. The other three were run from exports of the commits named below
with `flow/synth.sh`, `flow/pnr.sh <netlist> 1` and `flow/check_crossings.py`,
and all four were checked again with the check of 5550f08. The other seeds,
the bitstream and `make fullsize` were not run.

## Marks on the real netlist

A `vpu_crossing` attribute on a register declaration survives `read_slang`
and `synth_ecp5` only as a net name attribute, and synthesis drops the net
names of many registers. In the first synthesis the held record of every
trace unit and the `payload_pre` and `payload_command` settings kept no net
name at all. An attribute on the always block stays on every TRELLIS_FF made
from it, so the marks sit there. A memory that synthesis maps to flops loses
either kind of attribute, so the flop storage of `vpu_dcfifo` became a packed
array.

## Failures seen

On 1be1715 (marks and the new check, old trace status) the check fails on
the five-bit synchronizer of each trace unit and on nothing else:

```
check_crossings: 256 crossings, 252 pass, 4 several bits without a Gray mark
check_crossings: synchronizer memory to host at vpu.g_trace[1].trace.host.u_level_sync: several bits without a Gray mark (5 bits, 1.25 ns, skew 0.29 ns)
```

On f8fb62a with one unmarked register added to `trace_request` (it follows
`command` on every host clock and is ORed into `payload_command`), every
recorder register that the command reaches fails:

```
check_crossings: 663 crossings, 403 not in the crossing table, 260 pass
check_crossings: unsynchronized host to capture at vpu.g_trace[0].trace.recorder.acknowledge: not in the crossing table (1 bits, 6.53 ns, skew 0.00 ns)
```

f8fb62a itself passed the crossing check but missed the memory clock. Its
worst path ran from the trigger's group compare through the state code to the
acknowledge guard, 8.04 ns of which 5.84 ns is routing. In 5550f08 the code
follows the state flags one clock later, so the guard depends on flops only.

| Seed 1 | 1be1715 | f8fb62a and register | f8fb62a | 5550f08 |
|---|---|---|---|---|
| Crossings listed | 256 | 663 | 260 | 260 |
| Failures | 4 | 403 | 0 | 0 |
| Memory clock (MHz) | 150.08 | 123.64 | 124.44 | 159.29 |
| nextpnr status | 0 | 1 | 1 | 0 |

On 5550f08 the other clocks reached 125.77 MHz (capture), 74.68 (core),
109.00 (output) and 80.93 (host). The four state-code rows carry 4 bits each
with a delay of 0.92 to 1.12 ns and a skew of 0.02 to 0.36 ns, against 7.41
ns for the memory unit. The count is not comparable with the 205 crossings of
`runs/2026-12-21-fullsize-final`, because each line of a FIFO's clear
handshake now has a synchronizer of its own (112 rows, 56 before) and the
payloads are listed by always block.

## Not checked

- Hold slack and the other three seeds.
- That the one-bit rule of the state code holds on the routed netlist. It is
  asserted in the recorder in simulation, and the assertion was seen failing
  once on a code that moves between ARMED and STOPPED in two bits.
