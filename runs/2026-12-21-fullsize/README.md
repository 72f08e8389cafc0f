# Full-size run of 2026-12-21

`make fullsize` on commit 13a6ebc with local changes, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Notes

Every clock meets its target with positive hold slack on all four seeds, every seed was packed by ecppack, and the crossing check finds 154 crossings within their bounds on each. The local changes of this run were two run notes and the README, none of them an input of the flow. This is the run that closes the memory clock, whose steps are recorded in `runs/2026-12-21-memclock`.

The run was repeated as `make fullsize RUN_NAME=fullsize-clean` on a fresh clone of commit 19ab34d with an empty `build/`. It took 9 minutes, and every figure below, every crossing report and every placement picture came out identical, so the record was not kept twice.

The design holds the main path only: capture, the field writer, both SDRAM channels, the deinterlacer, the frame writer, the output path and the host bridge. The graphics plane and character layer, the keyer and blender, the I2C master and the trace units are not built, so about a fifth of the LUTs are used.

Not checked in this run:

- The hold slack comes from the SDF, which nextpnr writes without clock insertion delay, so clock skew is not part of it.
- The I/O timing of the external ports is a budget with assumed figures (FPGA prototype notes, section I/O timing).
- No region constraints were applied. The placement picture shows the logic in one band across the middle of the device, with the memory registers (blue) spread through it rather than along the left and right edges.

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
| LUT4 and carry halves (TRELLIS_COMB) | 16,029 | 83,640 | 19% |
| TRELLIS_FF | 13,441 | 83,640 | 16% |
| DP16KD | 32 | 208 | 15% |
| MULT18X18D | 8 | 156 | 5% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 137.7, hold 0.359 | 136.9, hold 0.361 | 148.5, hold 0.359 | 140.2, hold 0.359 |
| core_clk | core | 54.00 | 91.1, hold 0.359 | 88.7, hold 0.359 | 92.6, hold 0.359 | 90.5, hold 0.317 |
| mem_clk | memory | 135.01 | 145.2, hold 0.229 | 143.3, hold 0.359 | 144.6, hold 0.359 | 142.3, hold 0.201 |
| vid_clk_aligned | output | 74.25 | 99.7, hold 0.359 | 107.5, hold 0.359 | 109.9, hold 0.359 | 106.5, hold 0.359 |
| usb_clk | host | 60.00 | 104.2, hold 0.201 | 101.7, hold 0.359 | 106.4, hold 0.359 | 97.2, hold 0.359 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 10.98 | `vpu.deinterlacer.hi_cmd_addr_LUT4_Z_7_C_TRELLIS_FF_Q` | `vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.w_used_TRELLIS...` |
| vid_clk_aligned | vid_clk_aligned | 10.03 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q_6` | `vpu.output_unit.formatter.underflow_CCU2C_B0_S1_LUT4_D_Z_...` |
| usb_clk | usb_clk | 9.60 | `vpu.host.u_rx_fifo.do_pop_TRELLIS_FF_CE_2` | `vpu.host.u_tx_fifo.push_data_LUT4_Z_4_A_TRELLIS_FF_Q` |
| vin_clk | vin_clk | 7.26 | `vpu.g_slave[0].slave.reg_addr_TRELLIS_FF_Q_4` | `vpu.capture_regs.reg_rdata_TRELLIS_FF_Q` |
| mem_clk | mem_clk | 6.89 | `vpu.g_bridge_a[0].g_bridge.bridge.g_write.ack_fifo.rd_en_...` | `vpu.writer.ev_fw_dropped_TRELLIS_FF_Q_DI_LUT4_Z_A_TRELLIS...` |

## Crossings

| Seed | Crossings | Failures |
|---|---|---|
| 1 | 154 | none |
| 2 | 154 | none |
| 3 | 154 | none |
| 4 | 154 | none |

## Report lines

Seed 1:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 99.66 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 91.09 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 137.74 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 145.18 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 104.19 MHz (PASS at 60.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 107.48 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 88.69 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 136.86 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 143.29 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 101.68 MHz (PASS at 60.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 109.90 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 92.58 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 148.48 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 144.59 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 106.36 MHz (PASS at 60.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 106.54 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 90.46 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 140.21 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 142.29 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 97.21 MHz (PASS at 60.00 MHz)
```

Synthesis:

```
    1641 CCU2C
      32 DP16KD
   11537 LUT4
       8 MULT18X18D
      16 TRELLIS_DPR16X4
   13616 TRELLIS_FF
```

