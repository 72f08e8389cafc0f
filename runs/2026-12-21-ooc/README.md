# Units out of context, 2026-12-21

`make ooc` on commit 13a6ebc. Each unit is synthesized with
`synth_ecp5 -nowidelut` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`
at a third above its clock, which the full device takes back.

| Unit | Script | Clock | Target (MHz) | Achieved (MHz) | Met |
|---|---|---|---|---|---|
| capture front end | `ooc_capture.sh` | capture 74.25 | 99 | 163.3 | yes |
| deinterlacer | `ooc_deint.sh` | core 54 | 72 | 94.5 | yes |
| SDRAM controller and six-port arbiter | `ooc_mem.sh` | memory 135 | 180 | 239.6 | yes |
| field writer with capture FIFO, bridge and ring FIFOs | `ooc_fieldwriter.sh` | memory 135 | 180 | 181.9, 181.6, 178.3 (seeds 1 to 3) | seeds 1 and 2 |
| output path | `ooc_output.sh` | output 74.25 | 99 | 129.9 | yes |
| host bridge | `ooc_host.sh` | host 60 | 80 | 135.9, 131.0, 130.6 (seeds 1 to 3) | yes |

Resources of the larger units: the deinterlacer uses 3,094 LUT4 and carry
halves, 1,837 flip-flops, 18 DP16KD and 8 MULT18X18D; the host bridge 1,079
LUT4 and carry halves, 1,006 flip-flops and 1 DP16KD.

The field writer group misses its 180 MHz target by 1.7 MHz on seed 3. In the
full design the memory clock reaches 142.3 to 145.2 MHz on all four seeds
(`runs/2026-12-21-fullsize`), so the miss is listed but not chased. The core
control unit and the frame writer have no script of their own, and the core
clock reaches 88.7 to 92.6 MHz in the full design against 54 MHz.
