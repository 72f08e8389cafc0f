# Full-size run of 2026-12-22

`make fullsize` on commit b5ac67e, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing met | none | none | 10.7 | 210,983 | 513,436 |
| 2 | routed, timing met | none | none | 13.1 | 212,984 | 515,644 |
| 3 | routed, timing met | none | none | 13.7 | 207,360 | 512,701 |
| 4 | routed, timing met | none | none | 13.7 | 210,911 | 512,747 |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 28,775 | 83,640 | 34% |
| TRELLIS_FF | 27,758 | 83,640 | 33% |
| DP16KD | 78 | 208 | 38% |
| MULT18X18D | 47 | 156 | 30% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 126.0, hold 0.359 | 120.3, hold 0.359 | 123.0, hold 0.359 | 125.1, hold 0.359 |
| core_clk | core | 54.00 | 68.4, hold 0.201 | 73.0, hold 0.229 | 79.1, hold 0.229 | 75.7, hold 0.229 |
| mem_clk | memory | 135.01 | 149.6, hold 0.359 | 154.0, hold 0.201 | 153.4, hold 0.359 | 151.8, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 115.1, hold 0.359 | 107.1, hold 0.359 | 103.5, hold 0.359 | 98.6, hold 0.359 |
| usb_clk | host | 60.00 | 87.6, hold 0.229 | 82.4, hold 0.147 | 79.5, hold 0.147 | 82.1, hold 0.147 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 14.63 | `vpu.deinterlacer.sel_b3_LUT4_Z_2_D_LUT4_Z_C_CCU2C_COUT_A0...` | `vpu.deinterlacer.issue_hist_row_TRELLIS_FF_Q_DI_LUT4_D_Z_...` |
| usb_clk | usb_clk | 11.42 | `vpu.host.u_tx_fifo.push_data_LUT4_Z_3_D_LUT4_Z_A_LUT4_A_B...` | `vpu.host.u_tx_fifo.push_data_LUT4_Z_1_D_LUT4_Z_A_LUT4_A_Z...` |
| vid_clk_aligned | vid_clk_aligned | 8.69 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q_10` | `vpu.output_unit.matte_next_LUT4_D_Z_LUT4_Z_D_LUT4_Z_1_B_T...` |
| vin_clk | vin_clk | 7.94 | `vpu.capture.f_bit_LUT4_B_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT...` | `vpu.capture.out_data_TRELLIS_FF_Q_12` |
| core_clk | <async> | 7.11 | `vpu.sdi_setup.scl_oe_TRELLIS_FF_Q` | `i2c_scl_buffer` |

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
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 115.10 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 126.01 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 149.63 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 87.60 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 68.35 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 107.08 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 120.28 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 154.01 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 82.41 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 72.96 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 103.49 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 122.97 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 153.37 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 79.50 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 79.11 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 98.65 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 125.13 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 151.79 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 82.10 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 75.72 MHz (PASS at 54.00 MHz)
```

Synthesis:

```
    3511 CCU2C
      78 DP16KD
   19013 LUT4
      47 MULT18X18D
      24 TRELLIS_DPR16X4
   27946 TRELLIS_FF
```

