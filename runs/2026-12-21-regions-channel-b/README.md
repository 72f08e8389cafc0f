# Full-size run of 2026-12-21

`make fullsize` on commit e96126c, seeds 1, 2 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing met | none | channel_b | 18.3 | 267,100 | 518,828 |
| 2 | routed, timing missed | timing | channel_b | 15.2 | 271,226 | 518,142 |

## Regions

Tile rectangles (x0, y0, x1, y1), both corners included, y = 0 at the top edge.

| Region | Rectangle |
|---|---|
| channel_b | (85, 2, 124, 93) |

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

| Clock | Domain | Target | Seed 1 | Seed 2 |
|---|---|---|---|---|
| vin_clk | capture | 74.25 | 128.0, hold 0.359 | 126.2, hold 0.359 |
| core_clk | core | 54.00 | 80.2, hold 0.359 | 79.8, hold 0.359 |
| mem_clk | memory | 135.01 | 136.0, hold 0.359 | 133.5 FAIL, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 101.9, hold 0.359 | 111.7, hold 0.359 |
| usb_clk | host | 60.00 | 73.2, hold 0.359 | 74.1, hold 0.359 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| usb_clk | usb_clk | 13.66 | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_D_Z_LUT4_Z_A_TRELLIS_FF_Q_3` | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_Z_D_TRELLIS_FF_Q` |
| core_clk | core_clk | 12.46 | `vpu.sdi_setup.next_scl_oe_LUT4_D_Z_TRELLIS_FF_DI` | `vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_...` |
| vid_clk_aligned | vid_clk_aligned | 9.82 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q_7` | `vpu.output_unit.formatter.underflow_CCU2C_B0_S1_LUT4_D_Z_...` |
| vin_clk | vin_clk | 7.81 | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_A_Z_LUT4_Z...` | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_A_Z_LUT4_Z...` |
| mem_clk | mem_clk | 7.35 | `vpu.mem_rst_sync.stage_TRELLIS_FF_DI` | `vpu.writer.burst_end_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_...` |

## Crossings

| Seed | Crossings | Failures |
|---|---|---|
| 1 | 205 | none |
| 2 | 205 | none |

## Report lines

Seed 1:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 136.02 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 128.04 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 101.86 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 73.21 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 80.24 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
ERROR: Max frequency for clock               '$glbnet$mem_clk': 133.53 MHz (FAIL at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 126.17 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 111.66 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 74.11 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 79.82 MHz (PASS at 54.00 MHz)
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

