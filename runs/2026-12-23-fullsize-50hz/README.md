# Full-size run of 2026-12-23

This run checked the first RTL of the 50 Hz standards (capture line
measurement, output standard register and the formatter's run-time raster)
at full size before the testbench work landed. Every clock met with hold on
all four seeds. Against release 5.0 the output domain moved from 95.5-103.1
to 89.3-106.6 MHz and capture from 123.7-135.5 to 114.3-119.8 MHz; use grew
by 54 LUT4 and carry halves (29,065 to 29,119). The worst output path runs
from the formatter's line counter to the frame reader's command FIFO,
9.38 ns against 13.47 ns. Only the picture of seed 1 is kept.

`make fullsize` on commit 74c559d, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing met | none | none | 9.5 | 210,990 | 516,538 |
| 2 | routed, timing met | none | none | 9.3 | 211,788 | 517,207 |
| 3 | routed, timing met | none | none | 9.5 | 208,648 | 517,311 |
| 4 | routed, timing met | none | none | 9.8 | 212,334 | 517,894 |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 29,119 | 83,640 | 35% |
| TRELLIS_FF | 27,928 | 83,640 | 33% |
| DP16KD | 78 | 208 | 38% |
| MULT18X18D | 47 | 156 | 30% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 114.3, hold 0.201 | 116.7, hold 0.359 | 117.0, hold 0.359 | 119.8, hold 0.359 |
| core_clk | core | 54.00 | 73.2, hold 0.229 | 80.9, hold 0.201 | 74.1, hold 0.201 | 74.7, hold 0.201 |
| mem_clk | memory | 135.01 | 160.0, hold 0.201 | 156.2, hold 0.359 | 160.1, hold 0.359 | 147.8, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 106.6, hold 0.359 | 103.1, hold 0.359 | 89.3, hold 0.359 | 98.3, hold 0.359 |
| usb_clk | host | 60.00 | 76.1, hold 0.229 | 76.0, hold 0.359 | 75.2, hold 0.309 | 80.1, hold 0.201 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 13.65 | `vpu.deinterlacer.sel_b_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_1_B_TRE...` | `vpu.deinterlacer.issue_hist_row_TRELLIS_FF_Q_DI_LUT4_D_Z_...` |
| usb_clk | usb_clk | 13.14 | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_D_Z_LUT4_Z_A_TRELLIS_FF_Q_3` | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_D_Z_LUT4_Z_7_D_TRELLIS_FF_Q` |
| vid_clk_aligned | vid_clk_aligned | 9.38 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q_4` | `vpu.g_bridge_b[0].bridge.cmd_fifo.w_used_LUT4_B_C_TRELLIS...` |
| vin_clk | vin_clk | 8.75 | `vpu.capture.y_d2_TRELLIS_FF_Q_6` | `vpu.capture.out_data_TRELLIS_FF_Q_7` |
| core_clk | <async> | 6.33 | `vpu.sdi_setup.scl_oe_TRELLIS_FF_Q` | `i2c_scl_buffer` |

## Crossings

| Seed | Crossings | Failures | Merged marked flops |
|---|---|---|---|
| 1 | 272 | none | 0 |
| 2 | 272 | none | 0 |
| 3 | 272 | none | 0 |
| 4 | 272 | none | 0 |

## Report lines

Seed 1:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 160.00 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 114.30 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 106.56 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 76.09 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 73.24 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 156.20 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 116.66 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 103.09 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 76.04 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 80.88 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 160.10 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 117.00 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 89.33 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 75.22 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 74.10 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 147.80 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 119.82 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 98.29 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 80.08 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 74.70 MHz (PASS at 54.00 MHz)
```

Synthesis:

```
    3496 CCU2C
      78 DP16KD
   19399 LUT4
      47 MULT18X18D
      24 TRELLIS_DPR16X4
   28116 TRELLIS_FF
```

