# Full-size run of 2026-12-21, memory-clock margin

`make fullsize SEEDS="3 4"` (through `flow/fullsize.sh` with `RUN_NAME=fullsize-memmargin`) on commit bae8e80, whose RTL is that of 5230b17. The working tree differed only in `doc/design_review.rst`. Seeds 3 and 4 were placed and routed side by side. Seeds 1 and 2 were not run, to keep to two place-and-route processes at once, and by the time 3 and 4 had finished the machine's load was above 10.

## Notes

On 3fafbab (`runs/2026-12-21-fullsize-headfetch`) the memory clock met by 0.6 % on seed 3. Its worst path there was the Gray decode of the synchronized read pointer in the read FIFO of port A1, which the mapper built as a ripple of nine LUTs (2.02 ns of logic, 5.35 ns of routing). On seed 4 it was the read multiplexer of the memory register file, from the slave's address register to `reg_rdata`, 5.81 ns of its 7.29 ns in routing across 15 columns.

Two changes address them:

- `vpu_dcfifo` decodes pointers of six bits or more in two register stages of one LUT level each. The first folds every bit with up to three bits above it and the second XORs every fourth fold, so neither can become a ripple. A pop reaches the write count one clock later (five write clocks instead of four), and the write FIFO's read count, which the arbiter uses to grant a write burst, one memory clock later. The FIFO unit suite now measures these latencies, and the real-time FIFO margins in the specification lose one word each (A0 179, B0 351).
- `regs_memory` decodes the address into a registered one-hot select and takes the data one clock later, and the memory domain's `vpu_reg_slave` waits that clock (`DATA_STAGES` 2). No path from the slave's address register now reaches the counters through logic at both ends. A memory register access is acknowledged one memory clock later.

The memory clock now has 12 to 13 % of margin on both seeds, and neither old path is its worst. On seed 3 the worst is the memory reset synchronizer's fanout to the reset of an SDRAM A I/O register, almost all routing:

```
Info:   clk-to-q  0.40  0.40 Source vpu.mem_rst_sync.stage_TRELLIS_FF_DI.Q
Info:      setup  0.10  6.56 Source sda_dqm[2]$tr_io$IOL.LSR
Info: 0.68 ns logic, 5.89 ns routing
```

On seed 4 it runs from a flop of the count logic of port A0's command FIFO into the clock enable of a ring message register (6.59 ns, 5.48 ns of it routing). The core clock lost 4 to 7 % (86.4 and 88.3 MHz against 92.8 and 92.2) and keeps 60 % of margin. The other clocks moved within their usual spread between runs.

| Figure | Before (3fafbab) | After (5230b17) |
|---|---|---|
| mem_clk, seed 3 | 135.8 MHz | 152.4 MHz |
| mem_clk, seed 4 | 137.2 MHz | 151.6 MHz |
| worst mem_clk path, seed 3 | Gray decode, 7.36 ns | reset fanout to an I/O register, 6.56 ns |
| worst mem_clk path, seed 4 | register read multiplexer, 7.29 ns | command FIFO count to a clock enable, 6.59 ns |
| field writer group out of context, seeds 1 to 3 | 184.1, 184.5, 183.4 MHz | 187.1, 181.8, 182.3 MHz |
| memory channel out of context | 239.6 MHz | 239.6 MHz |
| LUT4 and carry halves | 16,209 | 16,221 |
| TRELLIS_FF | 13,496 | 13,676 |

The out-of-context figures come from `flow/ooc_fieldwriter.sh` (run as seeds 1 and 2, then seed 3, to keep two processes) and `flow/ooc_mem.sh`, the memory and field writer units of `make ooc`. The field writer group's worst path on every seed, before and after, is the block RAM's clock-to-output into the write FIFO's head register (4.26 ns of about 5.4 ns in the RAM), so its movement is routing spread. The memory channel alone contains no FIFO and did not change. Neither group contains a read FIFO or the register file, so only the full device shows the two fixes. The 180 added flip-flops are the fold stages of the wide FIFOs and the register file's select.

Both seeds were packed, and 154 crossings are within their bounds on each. Not checked in this run: seeds 1 and 2, clock skew in the hold figures, which the SDF leaves out, and the I/O timing of the external ports, which is a budget with assumed figures. No region constraints were applied.

## Seeds

| Seed | Place and route | Problems |
|---|---|---|
| 3 | routed, timing met | none |
| 4 | routed, timing met | none |

## Utilisation

| Resource | Used | Available | Use |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 16,221 | 83,640 | 19% |
| TRELLIS_FF | 13,676 | 83,640 | 16% |
| DP16KD | 32 | 208 | 15% |
| MULT18X18D | 8 | 156 | 5% |
| EHXPLLL | 2 | 4 | 50% |
| I/O | 174 | 205 | 85% |

## Clocks

Achieved Fmax in MHz and worst hold slack in ns for each seed.

| Clock | Domain | Target | Seed 3 | Seed 4 |
|---|---|---|---|---|
| vin_clk | capture | 74.25 | 145.3, hold 0.361 | 138.9, hold 0.359 |
| core_clk | core | 54.00 | 86.4, hold 0.359 | 88.3, hold 0.359 |
| mem_clk | memory | 135.01 | 152.4, hold 0.359 | 151.6, hold 0.359 |
| vid_clk_aligned | output | 74.25 | 110.1, hold 0.359 | 105.4, hold 0.359 |
| usb_clk | host | 60.00 | 105.8, hold 0.307 | 105.0, hold 0.359 |

## Worst paths of seed 3

| From | To | Delay (ns) | Start | End |
|---|---|---|---|---|
| core_clk | core_clk | 11.57 | `vpu.deinterlacer.hi_cmd_addr_LUT4_Z_3_C_TRELLIS_FF_Q_1` | `vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.w_used_TRELLIS...` |
| usb_clk | usb_clk | 9.45 | `vpu.host.reg_write_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q` | `vpu.host.u_tx_fifo.push_data_LUT4_Z_5_A_LUT4_A_Z_LUT4_Z_B...` |
| vid_clk_aligned | vid_clk_aligned | 9.08 | `vpu.output_unit.formatter.crc_first_b_TRELLIS_FF_Q_DI_LUT...` | `vpu.output_unit.formatter.underflow_CCU2C_B0_S1_LUT4_D_Z_...` |
| vin_clk | vin_clk | 6.88 | `vpu.capture.h_bit_TRELLIS_FF_Q` | `vpu.capture.out_data_TRELLIS_FF_Q_11` |
| mem_clk | mem_clk | 6.56 | `vpu.mem_rst_sync.stage_TRELLIS_FF_DI` | `sda_dqm[2]$tr_io$IOL` |

## Crossings

| Seed | Crossings | Failures |
|---|---|---|
| 3 | 154 | none |
| 4 | 154 | none |

## Report lines

Seed 3:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 110.10 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 86.42 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 145.35 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 152.37 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 105.78 MHz (PASS at 60.00 MHz)
```

Seed 4:

```
Info: Max frequency for clock       '$glbnet$vid_clk_aligned': 105.35 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 88.35 MHz (PASS at 54.00 MHz)
Info: Max frequency for clock '$glbnet$vin_clk$TRELLIS_IO_IN': 138.85 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock               '$glbnet$mem_clk': 151.63 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 105.04 MHz (PASS at 60.00 MHz)
```

Synthesis:

```
    1672 CCU2C
      32 DP16KD
   11643 LUT4
       8 MULT18X18D
      16 TRELLIS_DPR16X4
   13851 TRELLIS_FF
```

