# First full-size run of 2026-12-21

`make fullsize` on commit 37df1ad with local changes, seeds 1, 2, 3, 4 placed and routed side by side. The first seed is the committed one.

## Notes

The design routes on every seed but misses the memory clock on all four, so no seed was packed. The other four clocks meet their targets, the host clock by 0.2 to 2.3 MHz. The RTL in this run has capture, the field writer, both SDRAM channels, the deinterlacer, the frame writer, the output path and the host bridge. The graphics plane, the keyer and blender and the trace units are not written yet, which is why only a fifth of the LUTs are used.

The memory clock reaches 80 to 82 MHz against 135 MHz. On the committed seed the worst path starts at the data output of the capture FIFO RAM, whose clock-to-out is 4.26 ns because the EBR output register is not used, and runs through six LUT levels of the field writer's tag decode and burst length logic:

```
clk-to-q 4.26 4.26 vpu.capture_fifo.g_ram.u_ram.mem.0.0.DOB15
routing  1.47 5.73 vpu.capq_rd_data[33]
...
setup    0.00 12.36 vpu.writer.burst_len_..._TRELLIS_FF_Q_1.DI
5.52 ns logic, 6.83 ns routing
```

The fix belongs in the field writer, which should decode the head word from a register rather than straight from the RAM output. The flow has no setting that could close this.

The crossing check lists 154 crossings on every seed. On seeds 3 and 4 the acknowledge payload of the memory-domain register slave reaches the host flops in 7.46 ns and 8.12 ns, over the bound of 7.41 ns (the memory period, the smaller of the two). The path runs through the host bridge's reply multiplexer. Capturing each domain's `ack_payload` in a host register with no logic ahead of it would leave a short direct net and move the multiplexer behind host flops.

During bring-up the check took register modules from the synthesized netlist, where synthesis had renamed most registers. We now take them from a register listing written straight after elaboration.

| Crossing check | Crossings | Failures |
|---|---|---|
| Modules from the synthesized netlist | not counted | 172, mostly Gray pointers and clear handshakes taken for plain synchronizers |
| Modules from the elaboration listing | 154 | 1, the memory-to-host payload over the bound |

Both rows are from the first routed build of the integration tree, in which a few status ports that did not match yet had been left unconnected in a local copy.

Not checked in this run:

- No bitstream was written, because pack.sh packs only a seed that meets timing.
- The hold slack comes from the SDF, which has no clock insertion delay, so clock skew is not in it.
- The I/O timing of the four external ports is a budget with assumed figures (FPGA prototype notes, section I/O timing), not a tool result.
- No region constraints were applied. The placement pictures show all logic in one band across the middle of the device, with the memory registers (blue) spread through it rather than along the left and right edges and the host bridge (brown) in the centre rather than the lower-left corner. Capture (orange) and output (magenta) do sit towards the top left and top right.

## Seeds

| Seed | Place and route | Problems |
|---|---|---|
| 1 | routed, timing missed | timing |
| 2 | routed, timing missed | timing |
| 3 | routed, timing missed | timing, crossings |
| 4 | routed, timing missed | timing, crossings |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 16,270 | 83,640 | 19% |
| TRELLIS_FF | 12,849 | 83,640 | 15% |
| DP16KD | 32 | 208 | 15% |
| MULT18X18D | 9 | 156 | 6% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| vin_clk | capture | 74.25 | 125.3, hold 0.359 | 130.8, hold 0.359 | 129.7, hold 0.359 | 127.3, hold 0.359 |
| core_clk | core | 54.00 | 93.7, hold 0.359 | 93.5, hold 0.269 | 89.0, hold 0.359 | 91.5, hold 0.359 |
| mem_clk | memory | 135.01 | 80.9 FAIL, hold 0.359 | 82.2 FAIL, hold 0.359 | 80.6 FAIL, hold 0.359 | 80.4 FAIL, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 110.0, hold 0.359 | 106.7, hold 0.359 | 103.4, hold 0.359 | 111.3, hold 0.359 |
| usb_clk | host | 60.00 | 60.2, hold 0.359 | 62.3, hold 0.359 | 61.1, hold 0.359 | 61.6, hold 0.359 |

## Worst paths of the committed seed

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| usb_clk | usb_clk | 16.61 | `vpu.host.u_tx_fifo.push_data_LUT4_Z_1_A_LUT4_A_B_TRELLIS_...` | `vpu.host.u_tx_fifo.push_data_LUT4_Z_6_A_LUT4_A_Z_LUT4_Z_B...` |
| mem_clk | mem_clk | 12.36 | `vpu.capture_fifo.g_ram.u_ram.mem.0.0` | `vpu.writer.burst_len_LUT4_Z_3_C_CCU2C_S1_CIN_CCU2C_COUT_B...` |
| core_clk | core_clk | 10.68 | `vpu.deinterlacer.hi_cmd_addr_LUT4_Z_7_C_TRELLIS_FF_Q` | `vpu.deinterlacer.hw_cmd_valid_LUT4_Z_D_CCU2C_COUT_A1_TREL...` |
| vid_clk_aligned | vid_clk_aligned | 9.09 | `vpu.output_unit.formatter.line_count_TRELLIS_FF_Q_1` | `vpu.output_unit.formatter.underflow_CCU2C_B0_S1_LUT4_D_Z_...` |
| vin_clk | vin_clk | 7.98 | `vpu.capture_fifo.u_wclear.clear_req_LUT4_B_1_Z_LUT4_D_Z_L...` | `vpu.capture_fifo.g_ram.u_ram.mem.0.0` |

## Crossings

| Seed | Crossings | Failures |
|---|---|---|
| 1 | 154 | none |
| 2 | 154 | none |
| 3 | 154 | over the bound |
| 4 | 154 | over the bound |

## Report lines

Seed 1:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 110.02 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 93.68 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 125.33 MHz (PASS at 74.25 MHz)
ERROR: Max frequency for clock               '$glbnet$mem_clk': 80.93 MHz (FAIL at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 60.20 MHz (PASS at 60.00 MHz)
```

Seed 2:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 106.68 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 93.48 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 130.80 MHz (PASS at 74.25 MHz)
ERROR: Max frequency for clock               '$glbnet$mem_clk': 82.17 MHz (FAIL at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 62.29 MHz (PASS at 60.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 103.43 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 88.98 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 129.67 MHz (PASS at 74.25 MHz)
ERROR: Max frequency for clock               '$glbnet$mem_clk': 80.61 MHz (FAIL at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 61.09 MHz (PASS at 60.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 111.27 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 91.52 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 127.26 MHz (PASS at 74.25 MHz)
ERROR: Max frequency for clock               '$glbnet$mem_clk': 80.39 MHz (FAIL at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 61.59 MHz (PASS at 60.00 MHz)
```

Synthesis:

```
    1682 CCU2C
      32 DP16KD
   11664 LUT4
       9 MULT18X18D
      16 TRELLIS_DPR16X4
   12849 TRELLIS_FF
```

