# Full-size run of 2026-12-21

`make fullsize` on commit 9368570 with local changes, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing missed | timing | capture, output, host, channel_a | 26.2 | 303,434 | 532,107 |
| 2 | routed, timing missed | timing | capture, output, host, channel_a | 18.7 | 280,654 | 525,611 |
| 3 | routed, timing missed | timing | capture, output, host, channel_a | 21.0 | 268,736 | 521,156 |
| 4 | routed, timing missed | timing | capture, output, host, channel_a | 19.0 | 276,392 | 522,583 |

## Regions

Tile rectangles (x0, y0, x1, y1), both corners included, y = 0 at the top edge.

| Region | Rectangle |
|---|---|
| capture | (2, 2, 62, 33) |
| output | (64, 2, 124, 33) |
| host | (2, 62, 41, 93) |
| channel_a | (2, 2, 41, 93) |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 27,974 | 83,640 | 33% |
| TRELLIS_FF | 27,156 | 83,640 | 32% |
| DP16KD | 78 | 208 | 38% |
| MULT18X18D | 47 | 156 | 30% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 137.2, hold 0.359 | 136.3, hold 0.359 | 125.7, hold 0.359 | 139.1, hold 0.359 |
| core_clk | core | 54.00 | 74.3, hold 0.359 | 77.5, hold 0.359 | 75.4, hold 0.359 | 78.9, hold 0.359 |
| mem_clk | memory | 135.01 | 130.7 FAIL, hold 0.359 | 132.0 FAIL, hold 0.359 | 130.1 FAIL, hold 0.359 | 138.3, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 110.4, hold 0.359 | 109.5, hold 0.359 | 116.3, hold 0.359 | 109.6, hold 0.359 |
| usb_clk | host | 60.00 | 58.1 FAIL, hold 0.359 | 60.4, hold 0.359 | 60.6, hold 0.359 | 56.9 FAIL, hold 0.359 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| usb_clk | usb_clk | 17.22 | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_D_Z_LUT4_Z_A_TRELLIS_FF_Q_1` | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_D_Z_LUT4_Z_7_B_TRELLIS_FF_Q` |
| core_clk | core_clk | 13.47 | `vpu.deinterlacer.sel_b3_LUT4_Z_1_B_CCU2C_COUT_CIN_CCU2C_C...` | `vpu.deinterlacer.fp_reader.cmd_len_LUT4_Z_1_B_CCU2C_A0_S0...` |
| vid_clk_aligned | vid_clk_aligned | 9.06 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q` | `vpu.output_unit.formatter.underflow_CCU2C_B0_S1_LUT4_D_Z_...` |
| mem_clk | mem_clk | 7.65 | `vpu.g_bridge_b[1].bridge.g_write.write_fifo.g_ram.u_ram.m...` | `vpu.g_bridge_b[1].bridge.g_write.write_fifo.g_ram.g_head_...` |
| vin_clk | vin_clk | 7.29 | `vpu.capture.locked_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_C_Z_LUT4...` | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_A_Z_LUT4_Z...` |

## Crossings

| Seed | Crossings | Failures |
|---|---|---|
| 1 | 205 | none |
| 2 | 205 | none |
| 3 | 205 | none |
| 4 | 205 | none |

## Report lines

Seed 1:

```
ERROR: Max frequency for clock               '$glbnet$mem_clk': 130.70 MHz (FAIL at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 137.19 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 110.38 MHz (PASS at 74.25 MHz)
ERROR: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 58.07 MHz (FAIL at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 74.27 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
ERROR: Max frequency for clock               '$glbnet$mem_clk': 131.96 MHz (FAIL at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 136.30 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 109.48 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 60.43 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 77.54 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
ERROR: Max frequency for clock               '$glbnet$mem_clk': 130.11 MHz (FAIL at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 125.68 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 116.35 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 60.64 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 75.45 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 138.33 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 139.06 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 109.64 MHz (PASS at 74.25 MHz)
ERROR: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 56.86 MHz (FAIL at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 78.90 MHz (PASS at 54.00 MHz)
```

Synthesis:

```
    3367 CCU2C
      78 DP16KD
   18624 LUT4
      47 MULT18X18D
      24 TRELLIS_DPR16X4
   27332 TRELLIS_FF
```

