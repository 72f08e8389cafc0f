# Full-size run of 2026-12-22

`make fullsize` on commit e96126c, seeds 1, 2 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing missed | timing | core | 52.7 | 308,025 | 541,137 |
| 2 | failed | place and route | | | | |

## Regions

Tile rectangles (x0, y0, x1, y1), both corners included, y = 0 at the top edge.

| Region | Rectangle |
|---|---|
| core | (26, 12, 100, 93) |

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
| vin_clk | capture | 74.25 | 121.3, hold 0.359 | not reported |
| core_clk | core | 54.00 | 65.5, hold 0.359 | not reported |
| mem_clk | memory | 135.01 | 130.3 FAIL, hold 0.359 | not reported |
| vid_clk_aligned | output | 74.25 | 104.6, hold 0.359 | not reported |
| usb_clk | host | 60.00 | 72.2, hold 0.359 | not reported |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 15.27 | `vpu.probe_scl_LUT4_A_1_D_LUT4_Z_C_TRELLIS_FF_Q_2` | `vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_...` |
| usb_clk | usb_clk | 13.85 | `vpu.host.u_rx_fifo.do_pop_TRELLIS_FF_CE_2` | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_D_Z_LUT4_Z_9_D_LUT4_Z_C_TR...` |
| vid_clk_aligned | vid_clk_aligned | 9.56 | `vpu.output_unit.formatter.h_count_TRELLIS_FF_Q_3` | `vpu.g_bridge_b[0].bridge.g_read.read_fifo.g_ram.u_ram.mem...` |
| vin_clk | vin_clk | 8.24 | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_A_Z_LUT4_Z...` | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_A_Z_LUT4_Z...` |
| mem_clk | mem_clk | 7.68 | `vpu.mem_rst_sync.stage_TRELLIS_FF_DI` | `vpu.g_bridge_a[0].bridge.g_write.write_fifo.g_rdecode_spl...` |

## Crossings

| Seed | Crossings | Failures |
|---|---|---|
| 1 | 205 | none |
| 2 | not run | none |

## Report lines

Seed 1:

```
ERROR: Max frequency for clock               '$glbnet$mem_clk': 130.26 MHz (FAIL at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 121.34 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 104.56 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 72.22 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 65.50 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
no log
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

