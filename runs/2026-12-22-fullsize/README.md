# Full-size run of 2026-12-22

`make fullsize` on a clean clone of commit 2422481 (only `runs/model/results.txt` changed beside it, rewritten by `make model` in the same release make), seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing met | none | none | 13.2 | 204,924 | 503,669 |
| 2 | routed, timing met | none | none | 16.1 | 202,629 | 502,701 |
| 3 | routed, timing met | none | none | 15.7 | 208,279 | 504,721 |
| 4 | routed, timing met | none | none | 15.5 | 202,869 | 502,713 |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 28,453 | 83,640 | 34% |
| TRELLIS_FF | 27,265 | 83,640 | 33% |
| DP16KD | 78 | 208 | 38% |
| MULT18X18D | 47 | 156 | 30% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 115.5, hold 0.201 | 118.4, hold 0.359 | 115.7, hold 0.359 | 118.6, hold 0.359 |
| core_clk | core | 54.00 | 75.5, hold 0.201 | 73.1, hold 0.201 | 71.2, hold 0.201 | 66.3, hold 0.201 |
| mem_clk | memory | 135.01 | 157.2, hold 0.359 | 149.8, hold 0.229 | 155.3, hold 0.359 | 151.2, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 105.4, hold 0.359 | 100.1, hold 0.359 | 104.2, hold 0.359 | 97.5, hold 0.359 |
| usb_clk | host | 60.00 | 76.0, hold 0.147 | 75.6, hold 0.229 | 76.3, hold 0.359 | 77.7, hold 0.229 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 13.24 | `vpu.deinterlacer.sel_b3_LUT4_Z_1_B_CCU2C_COUT_A0_TRELLIS_...` | `vpu.g_bridge_a[1].bridge.cmd_fifo.w_used_LUT4_B_C_LUT4_C_...` |
| usb_clk | usb_clk | 13.16 | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_D_Z_LUT4_Z_A_TRELLIS_FF_Q` | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_D_Z_LUT4_Z_15_D_TRELLIS_FF_Q` |
| vid_clk_aligned | vid_clk_aligned | 9.49 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q` | `vpu.output_unit.matte_next_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_TRE...` |
| vin_clk | vin_clk | 8.66 | `vpu.capture.y_d2_TRELLIS_FF_Q_7` | `vpu.capture.out_data_TRELLIS_FF_Q_11` |
| core_clk | <async> | 6.61 | `vpu.sdi_setup.scl_oe_TRELLIS_FF_Q` | `i2c_scl_buffer` |

## Crossings

| Seed | Crossings | Failures |
|---|---|---|
| 1 | 260 | none |
| 2 | 260 | none |
| 3 | 260 | none |
| 4 | 260 | none |

## Report lines

Seed 1:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 105.41 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 115.51 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 157.23 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 75.99 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 75.53 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 100.11 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 118.37 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 149.79 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 75.60 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 73.15 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 104.23 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 115.71 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 155.26 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 76.31 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 71.16 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 97.50 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 118.55 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 151.17 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 77.69 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 66.27 MHz (PASS at 54.00 MHz)
```

Synthesis:

```
    3473 CCU2C
      78 DP16KD
   18791 LUT4
      47 MULT18X18D
      24 TRELLIS_DPR16X4
   27453 TRELLIS_FF
```

