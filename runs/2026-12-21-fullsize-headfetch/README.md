# Full-size run of 2026-12-21

`make fullsize` on commit 3fafbab, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Notes

This run is made on a fresh clone after the write FIFO's head fetch was given a registered compare (`runs/2026-12-21-ooc`). Every clock meets with positive hold on all four seeds, all four were packed, and 154 crossings are within their bounds on each. Against the previous record (`runs/2026-12-21-fullsize`, same seeds) the logic grew by 180 LUT4 and 55 flip-flops, and the memory clock moved from 145.2, 143.3, 144.6 and 142.3 MHz to 140.8, 144.2, 135.8 and 137.2 MHz.

The memory clock's worst path on seed 3 does not pass through the changed logic. It is the Gray decode of the synchronized read pointer in the read FIFO of port A1, which synthesis built as a ripple of nine LUTs, one for each bit, at 2.02 ns of logic and 5.35 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source vpu.g_bridge_a[1].g_bridge.bridge.g_read.read_fifo.u_rptr_sync.stage_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  7.36 Source vpu.g_bridge_a[1].g_bridge.bridge.g_read.read_fifo.rbin_seen_TRELLIS_FF_Q_8.DI
Info: 2.02 ns logic, 5.35 ns routing
```

Every bit of the decode is also an output, so the ripple is the smallest mapping, and the mapper keeps it because its depth target is the deepest logic of the whole design, which lies in the slower core domain. A delay target for the mapper made things worse (`runs/2026-12-21-abc9-delay`). On seed 4 the worst path is the read multiplexer of the memory domain's register slave, 5.81 ns of its 7.29 ns in routing across 15 columns.

Not checked in this run: clock skew in the hold figures, which the SDF leaves out, and the I/O timing of the external ports, which is a budget with assumed figures (FPGA prototype notes, section I/O timing). No region constraints were applied.

## Seeds

| Seed | Place and route | Problems |
|---|---|---|
| 1 | routed, timing met | none |
| 2 | routed, timing met | none |
| 3 | routed, timing met | none |
| 4 | routed, timing met | none |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 16,209 | 83,640 | 19% |
| TRELLIS_FF | 13,496 | 83,640 | 16% |
| DP16KD | 32 | 208 | 15% |
| MULT18X18D | 8 | 156 | 5% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 140.4, hold 0.359 | 133.4, hold 0.359 | 133.5, hold 0.359 | 140.1, hold 0.359 |
| core_clk | core | 54.00 | 87.7, hold 0.359 | 90.8, hold 0.359 | 92.8, hold 0.359 | 92.2, hold 0.359 |
| mem_clk | memory | 135.01 | 140.8, hold 0.359 | 144.2, hold 0.359 | 135.8, hold 0.201 | 137.2, hold 0.201 |
| vid_clk_aligned | output | 74.25 | 106.0, hold 0.359 | 110.4, hold 0.359 | 108.2, hold 0.359 | 110.4, hold 0.359 |
| usb_clk | host | 60.00 | 102.9, hold 0.201 | 99.3, hold 0.359 | 91.8, hold 0.308 | 100.4, hold 0.359 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 11.40 | `vpu.deinterlacer.hi_cmd_addr_LUT4_Z_15_B_TRELLIS_FF_Q_1` | `vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.w_used_TRELLIS...` |
| usb_clk | usb_clk | 9.72 | `vpu.host.u_rx_fifo.do_pop_TRELLIS_FF_CE_3` | `vpu.host.u_tx_fifo.push_data_LUT4_Z_1_A_TRELLIS_FF_Q` |
| vid_clk_aligned | vid_clk_aligned | 9.43 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q_3` | `vpu.output_unit.formatter.underflow_CCU2C_B0_S1_LUT4_D_Z_...` |
| vin_clk | vin_clk | 7.12 | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_Z_C_LUT4_C...` | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z...` |
| mem_clk | mem_clk | 7.10 | `vpu.g_slave[1].slave.reg_addr_TRELLIS_FF_Q_4` | `vpu.memory_regs.reg_rdata_TRELLIS_FF_Q_2` |

## Crossings

| Seed | Crossings | Failures |
|---|---|---|
| 1 | 154 | none |
| 2 | 154 | none |
| 3 | 154 | none |
| 4 | 154 | none |

## Report lines

Seed 1:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 106.03 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 87.70 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 140.43 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 140.81 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 102.91 MHz (PASS at 60.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 110.41 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 90.84 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 133.35 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 144.20 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 99.30 MHz (PASS at 60.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 108.15 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 92.84 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 133.49 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 135.78 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 91.84 MHz (PASS at 60.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 110.45 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 92.22 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 140.06 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 137.25 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 100.41 MHz (PASS at 60.00 MHz)
```

Synthesis:

```
    1666 CCU2C
      32 DP16KD
   11647 LUT4
       8 MULT18X18D
      16 TRELLIS_DPR16X4
   13671 TRELLIS_FF
```

