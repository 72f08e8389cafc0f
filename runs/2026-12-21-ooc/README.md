# Units out of context, 2026-12-21

`make ooc` on commit 13a6ebc. Each unit is synthesized with
`synth_ecp5 -nowidelut` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`
at a third above its clock, which the full device takes back.
`make ooc` was repeated on a fresh clone of 3fafbab and gave the same figures
for every unit except the field writer group, whose change is described below.

| Unit | Script | Clock | Target (MHz) | Achieved (MHz) | Met |
|---|---|---|---|---|---|
| capture front end | `ooc_capture.sh` | capture 74.25 | 99 | 163.3 | yes |
| deinterlacer | `ooc_deint.sh` | core 54 | 72 | 94.5 | yes |
| SDRAM controller and six-port arbiter | `ooc_mem.sh` | memory 135 | 180 | 239.6 | yes |
| field writer with capture FIFO, bridge and ring FIFOs | `ooc_fieldwriter.sh` | memory 135 | 180 | 184.1, 184.5, 183.4 (seeds 1 to 3) on 3fafbab | yes |
| output path | `ooc_output.sh` | output 74.25 | 99 | 129.9 | yes |
| host bridge | `ooc_host.sh` | host 60 | 80 | 135.9, 131.0, 130.6 (seeds 1 to 3) | yes |

Resources of the larger units: the deinterlacer uses 3,094 LUT4 and carry
halves, 1,837 flip-flops, 18 DP16KD and 8 MULT18X18D; the host bridge 1,079
LUT4 and carry halves, 1,006 flip-flops and 1 DP16KD.

The field writer group first missed its 180 MHz target by 1.7 MHz on seed 3
(181.9, 181.6 and 178.3 MHz on 13a6ebc). Its worst path was the head fetch
of the port's write FIFO: the synchronized write pointer was compared with
the fetch pointer, gated by the open flag and the pop, and the result enabled
the 32 head registers, five LUT levels with 4.3 ns of 5.6 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source bridge.g_write.write_fifo.g_ram.wbin_seen_TRELLIS_FF_Q_1_DI_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:    routing  1.03  5.61 Net bridge.g_write.write_fifo.g_ram.fetch (66,47) -> (63,42)
Info: 1.29 ns logic, 4.31 ns routing
```

The compare is now registered (`more` in `vpu_dcfifo.sv`, head-register
variant only), taken against the pointer that the fetch of the same clock
leaves. The write pointer can only move on after it is sampled, so the flag
never claims a word that is not there, and a new word is fetched one clock
later. The FIFO unit suite (161 cases, with the head-register FIFO at depths
8 and 512 and in four-state Icarus) and the top-level testbench (167 cases,
unchanged output hashes) pass. The worst path is now the block RAM's
clock-to-output into the head register (4.26 ns of it in the RAM).

| Seed | Before (13a6ebc) | After (3fafbab) |
|---|---|---|
| 1 | 181.9 | 184.1 |
| 2 | 181.6 | 184.5 |
| 3 | 178.3 | 183.4 |

The core
control unit and the frame writer have no script of their own, and the core
clock reaches 88.7 to 92.6 MHz in the full design against 54 MHz.
