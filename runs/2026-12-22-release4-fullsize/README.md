# Full-size run of 2026-12-22

`make fullsize` on commit cd9e661, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing met | none | none | 7.0 | 208,759 | 509,471 |
| 2 | routed, timing met | none | none | 6.7 | 209,447 | 510,818 |
| 3 | routed, timing met | none | none | 6.7 | 206,604 | 508,965 |
| 4 | routed, timing met | none | none | 7.2 | 211,536 | 512,168 |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 28,652 | 83,640 | 34% |
| TRELLIS_FF | 27,621 | 83,640 | 33% |
| DP16KD | 78 | 208 | 38% |
| MULT18X18D | 47 | 156 | 30% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 128.7, hold 0.359 | 124.1, hold 0.359 | 122.5, hold 0.359 | 130.2, hold 0.359 |
| core_clk | core | 54.00 | 67.0, hold 0.201 | 72.3, hold 0.359 | 67.0, hold 0.229 | 77.7, hold 0.201 |
| mem_clk | memory | 135.01 | 149.4, hold 0.359 | 145.3, hold 0.359 | 148.3, hold 0.229 | 147.9, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 91.7, hold 0.359 | 97.4, hold 0.359 | 96.2, hold 0.201 | 89.6, hold 0.359 |
| usb_clk | host | 60.00 | 76.2, hold 0.359 | 76.3, hold 0.341 | 72.1, hold 0.307 | 75.4, hold 0.359 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 14.92 | `vpu.deinterlacer.issue_last_TRELLIS_FF_Q_DI_LUT4_C_Z_LUT4...` | `vpu.g_bridge_a[1].bridge.cmd_fifo.w_used_LUT4_B_C_LUT4_Z_...` |
| usb_clk | usb_clk | 13.12 | `vpu.host.u_tx_fifo.push_data_LUT4_Z_D_LUT4_Z_A_LUT4_A_Z_L...` | `vpu.host.u_tx_fifo.push_data_LUT4_Z_D_LUT4_Z_A_LUT4_A_Z_L...` |
| vid_clk_aligned | vid_clk_aligned | 10.91 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q_10` | `vpu.g_bridge_b[0].bridge.g_read.read_fifo.g_ram.head_vali...` |
| vin_clk | vin_clk | 7.77 | `vpu.capture.v_bit_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_...` | `vpu.capture.out_data_TRELLIS_FF_Q_5` |
| mem_clk | mem_clk | 6.69 | `vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wclear.u_req_...` | `vpu.g_bridge_a[0].bridge.m_port_open_LUT4_D_Z_LUT4_D_Z_TR...` |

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
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 91.65 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 128.75 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 149.39 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 76.22 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 67.05 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 97.43 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 124.05 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 145.33 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 76.31 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 72.32 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 96.22 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 122.53 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 148.32 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 72.08 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 66.98 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 89.63 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 130.17 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 147.89 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 75.39 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 77.73 MHz (PASS at 54.00 MHz)
```

Synthesis:

```
    3482 CCU2C
      78 DP16KD
   18972 LUT4
      47 MULT18X18D
      24 TRELLIS_DPR16X4
   27809 TRELLIS_FF
```

