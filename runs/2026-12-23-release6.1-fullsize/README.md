# Full-size run of 2026-12-24

`make fullsize` on commit aaabd49, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing met | none | none | 8.3 | 211,271 | 518,288 |
| 2 | routed, timing met | none | none | 8.1 | 207,544 | 516,546 |
| 3 | routed, timing met | none | none | 8.2 | 209,740 | 515,936 |
| 4 | routed, timing met | none | none | 9.2 | 211,787 | 516,015 |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 29,081 | 83,640 | 35% |
| TRELLIS_FF | 27,939 | 83,640 | 33% |
| DP16KD | 78 | 208 | 38% |
| MULT18X18D | 47 | 156 | 30% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 120.2, hold 0.359 | 116.0, hold 0.359 | 126.0, hold 0.359 | 121.4, hold 0.359 |
| core_clk | core | 54.00 | 73.6, hold 0.201 | 73.1, hold 0.201 | 66.3, hold 0.201 | 73.2, hold 0.201 |
| mem_clk | memory | 135.01 | 157.4, hold 0.359 | 166.2, hold 0.201 | 153.5, hold 0.201 | 157.6, hold 0.201 |
| vid_clk_aligned | output | 74.25 | 103.0, hold 0.359 | 100.1, hold 0.359 | 103.8, hold 0.359 | 102.3, hold 0.359 |
| usb_clk | host | 60.00 | 74.7, hold 0.147 | 74.9, hold 0.147 | 72.7, hold 0.359 | 75.6, hold 0.229 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 13.59 | `vpu.deinterlacer.sel_b2_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D_TREL...` | `vpu.g_bridge_a[1].bridge.cmd_fifo.w_used_LUT4_B_C_LUT4_Z_...` |
| usb_clk | usb_clk | 13.39 | `vpu.host.u_rx_fifo.do_pop_TRELLIS_FF_CE_1` | `vpu.host.u_tx_fifo.push_data_LUT4_Z_7_D_LUT4_Z_A_LUT4_A_Z...` |
| vid_clk_aligned | vid_clk_aligned | 9.71 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q_10` | `vpu.g_bridge_b[0].bridge.cmd_fifo.w_used_LUT4_B_C_TRELLIS...` |
| vin_clk | vin_clk | 8.32 | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_Z_1_A_LUT4...` | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_Z_1_A_LUT4...` |
| core_clk | <async> | 6.61 | `vpu.sdi_setup.scl_oe_TRELLIS_FF_Q` | `i2c_scl_buffer` |

## Crossings

| Seed | Crossings | Failures | Merged marked flops |
|---|---|---|---|
| 1 | 276 | none | 0 |
| 2 | 276 | none | 0 |
| 3 | 276 | none | 0 |
| 4 | 276 | none | 0 |

## Report lines

Seed 1:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 103.04 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 120.22 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 157.38 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 74.67 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 73.60 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 100.10 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 116.02 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 166.22 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 74.88 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 73.15 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 103.77 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 126.04 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 153.54 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 72.67 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 66.27 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 102.34 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 121.42 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 157.60 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 75.56 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 73.20 MHz (PASS at 54.00 MHz)
```

Synthesis:

```
    3488 CCU2C
      78 DP16KD
   19385 LUT4
      47 MULT18X18D
      24 TRELLIS_DPR16X4
   28127 TRELLIS_FF
```

