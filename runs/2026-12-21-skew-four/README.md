# Full-size run of 2026-12-21

`make fullsize` on commit 8c94f6d, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

| Seed | Place and route | Problems |
|---|---|---|
| 1 | routed, timing met | none |
| 2 | routed, timing met | none |
| 3 | routed, timing met | none |
| 4 | routed, timing met | none |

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

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 126.7, hold 0.201 | 127.1, hold 0.359 | 139.0, hold 0.359 | 136.4, hold 0.359 |
| core_clk | core | 54.00 | 74.4, hold 0.201 | 71.8, hold 0.229 | 73.4, hold 0.229 | 74.9, hold 0.359 |
| mem_clk | memory | 135.01 | 151.7, hold 0.359 | 156.6, hold 0.229 | 166.7, hold 0.359 | 155.4, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 104.3, hold 0.359 | 105.4, hold 0.359 | 106.9, hold 0.359 | 103.6, hold 0.201 |
| usb_clk | host | 60.00 | 81.9, hold 0.229 | 81.6, hold 0.307 | 75.0, hold 0.359 | 78.6, hold 0.359 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 13.43 | `vpu.deinterlacer.sel_b3_LUT4_Z_1_B_CCU2C_COUT_CIN_CCU2C_C...` | `vpu.deinterlacer.next_f0_base_LUT4_B_D_CCU2C_S0_B1_CCU2C_...` |
| usb_clk | usb_clk | 12.22 | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_D_Z_LUT4_Z_A_TRELLIS_FF_Q_1` | `reset_n_LUT4_A_D_LUT4_A_Z_LUT4_Z_D_TRELLIS_FF_Q` |
| vid_clk_aligned | vid_clk_aligned | 9.58 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q` | `vpu.output_unit.formatter.underflow_CCU2C_B0_S1_LUT4_D_Z_...` |
| vin_clk | vin_clk | 7.89 | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_A_Z_LUT4_Z...` | `vpu.capture_fifo.w_used_LUT4_B_Z_LUT4_D_Z_LUT4_A_Z_LUT4_Z...` |
| core_clk | <async> | 6.70 | `vpu.sdi_setup.scl_oe_TRELLIS_FF_Q` | `i2c_scl_buffer` |

## Crossings

| Seed | Crossings | Failures |
|---|---|---|
| 1 | 205 | none |
| 2 | 205 | none |
| 3 | 205 | none |
| 4 | 205 | none |

## Report lines

Seed 1:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 151.65 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 126.69 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 104.34 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 81.86 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 74.45 MHz (PASS at 54.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 156.62 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 127.08 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 105.43 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 81.57 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 71.82 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 166.67 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 138.99 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 106.89 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 74.99 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 73.41 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock               '$glbnet$mem_clk': 155.42 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 136.43 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 103.59 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 78.65 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 74.94 MHz (PASS at 54.00 MHz)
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


## Clock skew

`skew-seed*.md` hold the skew report of each seed. Every seed passed. The clock insertion is the same on all four (PLL clocks 0.400 to 0.484 ns, `vin_clk` 1.645 to 1.821 ns and `usb_clk` 1.421 to 1.554 ns from their pads), because every sink of a clock reaches it through the same kinds of pip and the database gives every global pip the same figure.

| Seed | Worst setup with skew (ns) | Worst hold without skew (ns) | Worst hold with skew (ns) |
|---|---|---|---|
| 1 | 0.571, memory | 0.201 | 0.183, capture |
| 2 | 0.988, memory | 0.229 | 0.257, capture |
| 3 | 1.281, memory | 0.229 | 0.257, capture |
| 4 | 0.948, memory | 0.201 | 0.257, capture |

The I/O paths that the budgets of `fpga/README.md` take from the report move with the placement:

| Seed | `usb_txe_n` route (ns) | `usb_rxf_n` route (ns) | `sda_dq` enable at T (ns) | `sdb_dq` enable at T (ns) |
|---|---|---|---|---|
| 1 | 1.726 to 10.070 | 3.415 to 8.258 | 2.269 to 4.702 | 1.985 to 3.804 |
| 2 | 1.683 to 11.578 | 3.226 to 6.705 | 1.383 to 3.906 | 1.831 to 3.532 |
| 3 | 1.486 to 10.455 | 1.852 to 4.559 | 1.828 to 3.740 | 1.948 to 4.056 |
| 4 | 1.774 to 10.025 | 2.581 to 5.763 | 2.097 to 4.773 | 1.647 to 3.502 |

With the budgets' other figures, TXE# misses on every seed (-4.268 ns at worst, seed 2), RXF# only on seed 1 (-0.948 ns), and the SDRAM A DQ enable on seeds 1 and 4 (-0.480 and -0.551 ns). The SDRAM B enable keeps at least 0.166 ns (seed 3).
