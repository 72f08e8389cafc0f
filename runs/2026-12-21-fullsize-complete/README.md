# Full-size run of 2026-12-21

`make fullsize` on commit 86787bc, whose RTL is that of 1f52988, seeds 2, 1, 3, 4 placed and routed side by side. The first seed is the committed one.

## Seeds

| Seed | Place and route | Problems |
|---|---|---|
| 2 | routed, timing met | none |
| 1 | routed, timing missed | timing |
| 3 | routed, timing met | gates |
| 4 | routed, timing missed | timing |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 27,887 | 83,640 | 33% |
| TRELLIS_FF | 27,158 | 83,640 | 32% |
| DP16KD | 78 | 208 | 38% |
| MULT18X18D | 47 | 156 | 30% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 120.7, hold 0.359 | 133.3, hold 0.201 | 134.8, hold 0.359 | 135.3, hold 0.359 |
| core_clk | core | 54.00 | 67.7, hold 0.359 | 76.8, hold 0.201 | 72.8, hold 0.229 | 64.9, hold 0.201 |
| mem_clk | memory | 135.01 | 137.7, hold 0.359 | 124.1 FAIL, hold 0.359 | 135.5, hold 0.359 | 133.2 FAIL, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 102.4, hold 0.201 | 109.2, hold 0.359 | 107.7, hold 0.359 | 100.1, hold 0.201 |
| usb_clk | host | 60.00 | 80.5, hold 0.359 | 77.2, hold 0.229 | 81.3, hold 0.229 | 74.4, hold 0.359 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 14.77 | `vpu.deinterlacer.sel_b3_LUT4_Z_1_B_CCU2C_COUT_A1_TRELLIS_...` | `vpu.deinterlacer.next_f0_base_LUT4_B_D_CCU2C_S1_B0_CCU2C_...` |
| usb_clk | usb_clk | 12.42 | `vpu.host.u_rx_fifo.do_pop_TRELLIS_FF_CE_3` | `vpu.host.u_tx_fifo.push_data_LUT4_Z_D_LUT4_Z_A_LUT4_A_Z_L...` |
| vid_clk_aligned | vid_clk_aligned | 9.77 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q` | `vpu.g_bridge_b[0].bridge.cmd_fifo.w_used_LUT4_B_C_LUT4_C_...` |
| vin_clk | vin_clk | 8.29 | `vpu.capture.h_bit_LUT4_C_1_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT...` | `vpu.capture.out_data_TRELLIS_FF_Q_15` |
| mem_clk | mem_clk | 7.26 | `vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q` | `vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q` |

## Crossings

| Seed | Crossings | Failures |
|---|---|---|
| 2 | 211 | none |
| 1 | 211 | none |
| 3 | 211 | none |
| 4 | 211 | none |

## Report lines

Seed 2:

```
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 120.70 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 137.68 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 102.35 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 80.52 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 67.70 MHz (PASS at 54.00 MHz)
```

Seed 1:

```
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 133.30 MHz (PASS at 74.25 MHz)
ERROR: Max frequency for clock               '$glbnet$mem_clk': 124.08 MHz (FAIL at 135.01 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 109.21 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 77.16 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 76.82 MHz (PASS at 54.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 134.81 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 135.46 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 107.69 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 81.35 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 72.76 MHz (PASS at 54.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 135.28 MHz (PASS at 74.25 MHz)
ERROR: Max frequency for clock               '$glbnet$mem_clk': 133.17 MHz (FAIL at 135.01 MHz)
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 100.09 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 74.44 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 64.87 MHz (PASS at 54.00 MHz)
```

Synthesis:

```
    3365 CCU2C
      78 DP16KD
   18545 LUT4
      47 MULT18X18D
      24 TRELLIS_DPR16X4
   27298 TRELLIS_FF
```


## Notes

The first attempt of this run stopped when the disk filled from a planted
fault's testbench logs in a parallel CI run. Its place-and-route results were
lost and every seed was routed again. The testbench runner now stops a run
after 64 MB of output.

Seed 2 meets every clock with hold and is packed, and it is now the
committed seed. Seed 3 meets every clock in nextpnr's timing and is packed,
but the project's gate report, which adds each register's setup figure from
the SDF to the routed arrival, finds the memory trace unit's enable 0.091 ns
late at 135 MHz, so the seed is counted as failed. Seeds 1 and 4 miss the
memory clock (124.1 and 133.2 MHz). The memory domain's worst paths are
routing across the middle of the device, where the placer puts the field
writer, the channel A ports and the memory trace unit between the two
channels. The field writer's burst and line registers now step a clock after
a burst ends, which took the preliminary run of the same design from 125.0
and 124.1 MHz (seeds 1 and 2) to 135.9 and 136.2 MHz (seeds 1 and 3 of
d90d0a8). Region constraints, which nextpnr-ecp5 does not read from the LPF,
are the remaining lever and are not set.

Every seed has 211 crossings within bounds. The clock-gate report lists 14
enable registers with 7,076 loads. On seed 2 the deinterlacer's six enable
copies drive 4,957 loads (53 to 2,040 a copy), and their worst path is
4.9 ns against the 18.5 ns of the core clock.
