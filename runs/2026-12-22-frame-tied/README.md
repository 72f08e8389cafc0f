# Full-size run of 2026-12-22

`make fullsize` on commit 451fffe, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and routed pips count the programmable connections of every net but the global clocks.

| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |
|---|---|---|---|---|---|---|
| 1 | routed, timing met | none | none | 6.2 | 209,107 | 509,793 |
| 2 | routed, timing met | none | none | 5.4 | 210,190 | 511,107 |
| 3 | routed, timing met | none | none | 6.2 | 206,849 | 508,811 |
| 4 | routed, timing met | none | none | 6.4 | 217,622 | 513,130 |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 28,636 | 83,640 | 34% |
| TRELLIS_FF | 27,621 | 83,640 | 33% |
| DP16KD | 78 | 208 | 38% |
| MULT18X18D | 47 | 156 | 30% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 123.4, hold 0.201 | 113.3, hold 0.359 | 115.7, hold 0.359 | 117.9, hold 0.359 |
| core_clk | core | 54.00 | 68.1, hold 0.201 | 76.9, hold 0.201 | 69.2, hold 0.201 | 75.8, hold 0.359 |
| mem_clk | memory | 135.01 | 153.8, hold 0.359 | 155.5, hold 0.359 | 145.9, hold 0.201 | 142.5, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 94.5, hold 0.201 | 105.2, hold 0.359 | 109.7, hold 0.359 | 116.1, hold 0.359 |
| usb_clk | host | 60.00 | 76.9, hold 0.359 | 70.3, hold 0.229 | 74.6, hold 0.359 | 75.8, hold 0.359 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 14.68 | `vpu.deinterlacer.sel_b3_LUT4_Z_D_LUT4_Z_1_D_CCU2C_COUT_A0...` | `vpu.deinterlacer.fp_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_...` |
| usb_clk | usb_clk | 13.00 | `vpu.host.u_tx_fifo.push_data_LUT4_Z_D_LUT4_Z_A_LUT4_A_B_T...` | `vpu.host.u_tx_fifo.push_data_LUT4_Z_D_LUT4_Z_A_LUT4_A_Z_L...` |
| vid_clk_aligned | vid_clk_aligned | 10.58 | `vpu.g_bridge_b[0].bridge.g_read.read_fifo.g_ram.head_vali...` | `vpu.output_unit.matte_next_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_TRE...` |
| vin_clk | vin_clk | 8.10 | `vpu.capture.h_bit_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_...` | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_A_Z_LUT4_Z...` |
| mem_clk | mem_clk | 6.50 | `vpu.channel_a.pick_valid_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_...` | `vpu.channel_a.s0_addr_TRELLIS_FF_Q_6` |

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
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 94.49 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 153.82 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 123.41 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 76.93 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 68.11 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 105.17 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 155.50 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 113.25 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 70.35 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 76.91 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 109.72 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 145.90 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 115.73 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 74.58 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 69.23 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 116.13 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 142.51 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 117.90 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 75.77 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 75.77 MHz (PASS at 54.00 MHz)
```

Synthesis:

```
    3484 CCU2C
      78 DP16KD
   18948 LUT4
      47 MULT18X18D
      24 TRELLIS_DPR16X4
   27809 TRELLIS_FF
```


## Result

This run checked the border tied to the frame and the stale held frame at
full size before the tests of either had landed. Every clock is met on all
four seeds, with hold, and the skew report passes on each. The crossing count
is 261, one more than release 2.0, and the new one is the `stale` flag from
the core to the output through its two-flop synchronizer
(`vpu.output_unit.stale_sync`). The whole design uses 28,636 LUT4 and carry
halves, 183 more than release 1.0's 28,453 against the allowance of 336.
The output clock's worst path on seed 1 now ends at the matte decision that
`stale` joined, at 94.5 MHz against 74.25.
