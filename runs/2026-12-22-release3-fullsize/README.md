# Full-size run of 2026-12-22

`make fullsize` on commit 560dc1c, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing met | none | none | 6.0 | 205,438 | 508,083 |
| 2 | routed, timing met | none | none | 6.5 | 208,011 | 511,469 |
| 3 | routed, timing met | none | none | 7.7 | 208,989 | 511,455 |
| 4 | routed, timing met | none | none | 6.3 | 205,757 | 508,659 |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 28,666 | 83,640 | 34% |
| TRELLIS_FF | 27,621 | 83,640 | 33% |
| DP16KD | 78 | 208 | 38% |
| MULT18X18D | 47 | 156 | 30% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 121.5, hold 0.201 | 116.0, hold 0.359 | 127.1, hold 0.359 | 121.4, hold 0.359 |
| core_clk | core | 54.00 | 67.9, hold 0.201 | 73.3, hold 0.201 | 75.1, hold 0.201 | 73.7, hold 0.201 |
| mem_clk | memory | 135.01 | 151.2, hold 0.359 | 150.4, hold 0.201 | 145.7, hold 0.359 | 158.8, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 99.2, hold 0.359 | 100.3, hold 0.359 | 101.3, hold 0.359 | 94.4, hold 0.201 |
| usb_clk | host | 60.00 | 76.9, hold 0.229 | 76.7, hold 0.359 | 74.7, hold 0.310 | 76.3, hold 0.229 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 14.73 | `vpu.deinterlacer.sel_b3_LUT4_Z_B_CCU2C_COUT_A1_LUT4_C_Z_L...` | `vpu.g_bridge_a[1].bridge.cmd_fifo.w_used_LUT4_B_C_LUT4_Z_...` |
| usb_clk | usb_clk | 13.00 | `vpu.host.u_tx_fifo.push_data_LUT4_Z_6_D_LUT4_Z_A_LUT4_A_Z...` | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_Z_1_C_LUT4_B_Z_TRELLIS_FF_Q` |
| vid_clk_aligned | vid_clk_aligned | 10.08 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q_1` | `vpu.output_unit.frame_matte_LUT4_C_D_LUT4_D_Z_CCU2C_S0_CO...` |
| vin_clk | vin_clk | 8.23 | `vpu.capture.y_d2_TRELLIS_FF_Q` | `vpu.capture.out_data_TRELLIS_FF_Q_17` |
| core_clk | <async> | 6.66 | `vpu.sdi_setup.sda_oe_TRELLIS_FF_Q` | `i2c_sda_buffer` |

## Crossings

| Seed | Crossings | Failures |
|---|---|---|
| 1 | 261 | none |
| 2 | 261 | none |
| 3 | 261 | none |
| 4 | 261 | none |

## Report lines

Seed 1:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 99.18 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 121.52 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 151.24 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 76.92 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 67.87 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 100.29 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 116.05 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 150.44 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 76.72 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 73.29 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 101.35 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 127.13 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 145.69 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 74.72 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 75.15 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 94.41 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 121.45 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 158.83 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 76.30 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 73.74 MHz (PASS at 54.00 MHz)
```

Synthesis:

```
    3482 CCU2C
      78 DP16KD
   18986 LUT4
      47 MULT18X18D
      24 TRELLIS_DPR16X4
   27809 TRELLIS_FF
```

