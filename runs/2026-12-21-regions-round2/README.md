# Full-size run of 2026-12-21

`make fullsize` on commit e96126c, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing met | none | capture, output | 16.3 | 258,141 | 516,992 |
| 2 | routed, timing met | none | capture, output | 15.4 | 255,953 | 516,933 |
| 3 | routed, timing met | none | capture, output | 14.4 | 259,155 | 518,917 |
| 4 | routed, timing met | none | capture, output | 15.3 | 254,962 | 514,974 |

## Regions

Tile rectangles (x0, y0, x1, y1), both corners included, y = 0 at the top edge.

| Region | Rectangle |
|---|---|
| capture | (2, 2, 62, 33) |
| output | (64, 2, 124, 33) |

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
| vin_clk | capture | 74.25 | 120.9, hold 0.359 | 128.3, hold 0.359 | 128.1, hold 0.359 | 130.8, hold 0.359 |
| core_clk | core | 54.00 | 81.4, hold 0.359 | 81.6, hold 0.359 | 78.7, hold 0.359 | 78.8, hold 0.359 |
| mem_clk | memory | 135.01 | 139.5, hold 0.359 | 139.5, hold 0.359 | 138.4, hold 0.359 | 148.2, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 111.4, hold 0.359 | 108.3, hold 0.359 | 114.7, hold 0.359 | 106.6, hold 0.359 |
| usb_clk | host | 60.00 | 68.3, hold 0.359 | 70.4, hold 0.359 | 64.9, hold 0.359 | 71.5, hold 0.359 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| usb_clk | usb_clk | 14.65 | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_D_Z_LUT4_Z_8_A_TRELLIS_FF_Q_1` | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_D_Z_LUT4_Z_25_D_LUT4_Z_B_T...` |
| core_clk | core_clk | 12.28 | `vpu.sdi_setup.next_scl_oe_LUT4_D_Z_TRELLIS_FF_DI` | `vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_...` |
| vid_clk_aligned | vid_clk_aligned | 8.98 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q_5` | `vpu.output_unit.formatter.underflow_CCU2C_B0_S1_LUT4_D_Z_...` |
| vin_clk | vin_clk | 8.27 | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_A_Z_LUT4_Z...` | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_A_Z_LUT4_Z...` |
| mem_clk | mem_clk | 7.17 | `vpu.g_bridge_a[0].bridge.g_write.write_fifo.g_ram.u_ram.m...` | `vpu.g_bridge_a[0].bridge.g_write.write_fifo.g_ram.g_head_...` |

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
Info: Max frequency for clock               '$glbnet$mem_clk': 139.49 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 120.93 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 111.41 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 68.27 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 81.44 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 139.53 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 128.34 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 108.34 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 70.35 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 81.62 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 138.35 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 128.12 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 114.73 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 64.89 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 78.67 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 148.21 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 130.84 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 106.55 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 71.52 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 78.80 MHz (PASS at 54.00 MHz)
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

