# Full-size run of 2026-12-23

`make fullsize` on commit 5e830b1, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing met | none | none | 7.0 | 212,275 | 517,070 |
| 2 | routed, timing met | none | none | 6.9 | 205,693 | 515,169 |
| 3 | routed, timing met | none | none | 7.2 | 208,210 | 516,500 |
| 4 | routed, timing met | none | none | 6.6 | 213,055 | 517,777 |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 29,094 | 83,640 | 35% |
| TRELLIS_FF | 27,928 | 83,640 | 33% |
| DP16KD | 78 | 208 | 38% |
| MULT18X18D | 47 | 156 | 30% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 110.0, hold 0.359 | 117.1, hold 0.359 | 105.3, hold 0.359 | 108.2, hold 0.359 |
| core_clk | core | 54.00 | 70.8, hold 0.359 | 70.0, hold 0.359 | 62.0, hold 0.201 | 71.4, hold 0.201 |
| mem_clk | memory | 135.01 | 148.7, hold 0.359 | 155.7, hold 0.201 | 149.0, hold 0.359 | 141.3, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 92.9, hold 0.359 | 101.8, hold 0.359 | 92.4, hold 0.359 | 98.4, hold 0.359 |
| usb_clk | host | 60.00 | 80.8, hold 0.307 | 82.0, hold 0.341 | 78.7, hold 0.359 | 77.5, hold 0.359 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 14.13 | `vpu.deinterlacer.sel_b_LUT4_Z_D_LUT4_Z_A_LUT4_Z_D_TRELLIS...` | `vpu.deinterlacer.fp_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_...` |
| usb_clk | usb_clk | 12.37 | `vpu.host.u_tx_fifo.push_data_LUT4_Z_4_D_LUT4_Z_A_LUT4_A_B...` | `vpu.cap_rst_n_TRELLIS_FF_Q_LSR_LUT4_Z_D_LUT4_Z_C_LUT4_B_A...` |
| vid_clk_aligned | vid_clk_aligned | 10.77 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q_8` | `vpu.g_bridge_b[0].bridge.g_read.read_fifo.g_ram.head_vali...` |
| vin_clk | vin_clk | 9.09 | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_Z_C_LUT4_D...` | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_Z_C_LUT4_Z...` |
| mem_clk | mem_clk | 6.73 | `vpu.channel_a.next_cmd_LUT4_Z_1_D_LUT4_Z_C_LUT4_D_Z_LUT4_...` | `vpu.g_bridge_a[5].bridge.g_write.write_fifo.rbin_TRELLIS_...` |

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
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 110.05 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 148.68 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 92.86 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 80.82 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 70.79 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 117.05 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 155.74 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 101.76 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 81.96 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 70.03 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 105.32 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 148.96 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 92.37 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 78.72 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 62.03 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 108.23 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 141.28 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 98.41 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 77.48 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 71.44 MHz (PASS at 54.00 MHz)
```

Synthesis:

```
    3488 CCU2C
      78 DP16KD
   19398 LUT4
      47 MULT18X18D
      24 TRELLIS_DPR16X4
   28116 TRELLIS_FF
```

