# Full-size run of 2026-12-23

`make fullsize` on commit 1ce9cfa, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing met | none | none | 6.6 | 209,690 | 517,421 |
| 2 | routed, timing met | none | none | 7.8 | 210,663 | 518,358 |
| 3 | routed, timing met | none | none | 7.8 | 216,604 | 518,814 |
| 4 | routed, timing met | none | none | 8.6 | 217,329 | 520,315 |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 29,065 | 83,640 | 35% |
| TRELLIS_FF | 27,885 | 83,640 | 33% |
| DP16KD | 78 | 208 | 38% |
| MULT18X18D | 47 | 156 | 30% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 123.7, hold 0.359 | 128.0, hold 0.359 | 135.5, hold 0.359 | 131.5, hold 0.359 |
| core_clk | core | 54.00 | 75.4, hold 0.201 | 72.3, hold 0.229 | 75.9, hold 0.201 | 76.6, hold 0.201 |
| mem_clk | memory | 135.01 | 144.1, hold 0.359 | 152.1, hold 0.229 | 138.7, hold 0.359 | 149.7, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 95.5, hold 0.359 | 99.2, hold 0.359 | 103.1, hold 0.359 | 103.1, hold 0.359 |
| usb_clk | host | 60.00 | 71.5, hold 0.147 | 77.3, hold 0.359 | 78.8, hold 0.147 | 76.3, hold 0.229 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| usb_clk | usb_clk | 13.99 | `vpu.host.u_tx_fifo.push_data_LUT4_Z_D_LUT4_Z_A_LUT4_A_B_L...` | `vpu.host.u_tx_fifo.push_data_LUT4_Z_2_D_LUT4_Z_A_LUT4_A_Z...` |
| core_clk | core_clk | 13.26 | `vpu.deinterlacer.sel_b3_LUT4_Z_1_B_CCU2C_COUT_A0_LUT4_A_Z...` | `vpu.deinterlacer.issue_hist_row_TRELLIS_FF_Q_DI_LUT4_C_Z_...` |
| vid_clk_aligned | vid_clk_aligned | 10.47 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q_7` | `vpu.g_bridge_b[0].bridge.g_read.read_fifo.g_ram.head_vali...` |
| vin_clk | vin_clk | 8.09 | `vpu.capture_fifo.w_used_LUT4_B_C_TRELLIS_FF_Q_DI_LUT4_Z_D...` | `vpu.capture.out_data_TRELLIS_FF_Q_28` |
| mem_clk | mem_clk | 6.94 | `vpu.mem_por_sync.stage_TRELLIS_FF_DI` | `vpu.ring_dn_fifo.u_rclear.u_req_sync.stage_TRELLIS_FF_DI` |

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
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 123.66 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 144.11 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 95.53 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 71.46 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 75.42 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 128.04 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 152.14 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 99.23 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 77.30 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 72.35 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 135.48 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 138.66 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 103.09 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 78.83 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 75.91 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 131.46 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 149.70 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 103.15 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 76.30 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 76.63 MHz (PASS at 54.00 MHz)
```

Synthesis:

```
    3484 CCU2C
      78 DP16KD
   19377 LUT4
      47 MULT18X18D
      24 TRELLIS_DPR16X4
   28073 TRELLIS_FF
```

