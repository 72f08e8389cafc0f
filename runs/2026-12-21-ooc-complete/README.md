# Units out of context on the complete design, 2026-12-21

`make ooc` on a fresh clone of commit d3aa57d, which holds the RTL of
integration commit 5e44032: the compositor, the trace units, the I2C master,
the gated deinterlacer, the two-stage Gray decode and the memory-clock
changes of the field writer. The disk of the build machine filled up during
the host bridge's run, so the host bridge, memory channel, output path and
trace units were run again with `make ooc-host ooc-mem ooc-output ooc-trace`.
Commit 1f52988 adds only a `keep` attribute to the reset synchronizer
wrappers, of which the trace unit alone holds one here, and `make ooc-trace`
on it gave the same figures. Each unit is synthesized with
`synth_ecp5 -nowidelut` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context` at a third
above its clock. The compositor is placed with HeAP, as its script explains,
and every other unit with the static placer.

We kept to two nextpnr processes at a time. The trace script runs its domains
in pairs, and the field writer script, which started its three seeds at once,
now runs them two at a time.

## Timing

| Unit | Script | Clock | Target (MHz) | Achieved (MHz) | Met |
|---|---|---|---|---|---|
| capture front end | `ooc_capture.sh` | capture 74.25 | 99 | 157.5 | yes |
| deinterlacer | `ooc_deint.sh` | core 54 | 72 | 90.9, 95.0, 100.3 (seeds 1 to 3) | yes |
| compositor | `ooc_compositor.sh` | core 54 | 72 | 117.8 (seed 1) | yes |
| SDRAM controller and six-port arbiter | `ooc_mem.sh` | memory 135 | 180 | 239.5 | yes |
| field writer with capture FIFO, bridge and ring FIFOs | `ooc_fieldwriter.sh` | memory 135 | 180 | 181.5, 184.1, 184.8 (seeds 1 to 3) | yes |
| output path | `ooc_output.sh` | output 74.25 | 99 | 133.1 | yes |
| host bridge | `ooc_host.sh` | host 60 | 80 | 125.4, 129.0, 119.1 (seeds 1 to 3) | yes |
| trace unit | `ooc_trace.sh` | each probed domain, host 60 | 99, 180, 72, 99, host 80 | 244.6 in all four runs, host 229.7 | yes |

The four trace runs place and route the same netlist on the same seed and
give identical figures, so the target frequency did not change the result.
The other clocks of the field writer group (capture side at 99 MHz, core side
at 72 MHz) reached 213.4 MHz and 272.5 MHz or more.

## Resources

Figures are nextpnr's utilisation. LUTs are LUT4 and carry halves.

| Unit | LUTs | Flip-flops | DP16KD | MULT18X18D |
|---|---|---|---|---|
| capture front end | 454 | 210 | 0 | 0 |
| deinterlacer | 7,471 | 6,911 | 22 | 24 |
| compositor | 3,505 | 4,186 | 9 | 23 |
| SDRAM controller and six-port arbiter | 777 | 722 | 0 | 0 |
| field writer group | 1,377 | 1,492 | 2 | 0 |
| output path | 681 | 313 | 0 | 0 |
| host bridge | 1,566 | 1,111 | 1 | 0 |
| trace unit, one of four | 470 | 765 | 8 | 0 |

The deinterlacer keeps to its 22 block RAMs and 24 multipliers, and the
compositor to 9 block RAMs and 23 multipliers. The four trace units take 32
block RAMs together.

## Changes from the main path

Against `runs/2026-12-21-ooc` (3fafbab) the deinterlacer grew from 3,094 LUTs,
1,837 flip-flops, 18 DP16KD and 8 MULT18X18D to the figures above, and its
slowest seed fell from 94.5 to 90.9 MHz. The host bridge grew from 1,079 to
1,566 LUTs with the trace readout, and its seeds fell from 135.9, 131.0 and
130.6 to 125.4, 129.0 and 119.1 MHz. The field writer group moved from 184.1,
184.5 and 183.4 to 181.5, 184.1 and 184.8 MHz. Every unit still meets its
target.

On the tree before the field writer's memory-clock changes (c9f9c6b) the
group gave 185.4, 185.8 and 181.6 MHz and the memory channel 239.6 MHz, with
the other units as above.

The closest margin is seed 1 of the field writer group, 1.5 MHz over 180. Its
worst path is the block RAM read of the bridge's write FIFO into the head
register, almost all of it the RAM's own clock-to-output:

```
Info:   clk-to-q  4.26  4.26 Source bridge.g_write.write_fifo.g_ram.u_ram.mem.0.0.DOB11
Info:      setup  0.00  5.51 Source bridge.g_write.write_fifo.g_ram.g_head_reg.head_TRELLIS_FF_Q_29.DI
Info: 4.44 ns logic, 1.07 ns routing
```

The deinterlacer's worst path on seed 1 ends at the clock enable of the F0
reader's command registers, 3.27 ns of logic and 7.74 ns of routing in 11.01 ns.

## Not run

The I2C master, the core job sequencer and the frame writer have no
out-of-context script. The compositor script runs one seed only.
