# Clock skew

Routed design `build/pnr/51ef05dc9a104c94/routed.json`, LPF `fpga/vpu.lpf`, Trellis timing database `/usr/local/share/trellis/database/ECP5/timing/speed_8`.

## Clock insertion

| Clock net | Domain | Source | Sinks | Earliest (ns) | Latest (ns) | Skew (ns) |
|---|---|---|---|---|---|---|
| core_clk | core | pll_sys.CLKOS3 | 16587 | 0.400 | 0.484 | 0.084 |
| mem_clk | memory | pll_sys.CLKOP | 4760 | 0.400 | 0.484 | 0.084 |
| sda_clk_shifted | memory pins | pll_sys.CLKOS | 1 | 0.450 | 0.450 | 0.000 |
| sdb_clk_shifted | memory pins | pll_sys.CLKOS2 | 1 | 0.450 | 0.450 | 0.000 |
| usb_clk | host | pin usb_clk | 4248 | 1.421 | 1.554 | 0.133 |
| vid_clk_aligned | output | pll_vid.CLKOS | 1698 | 0.400 | 0.484 | 0.084 |
| vid_clk_fast | output pins | pll_vid.CLKOP | 1 | 0.450 | 0.450 | 0.000 |
| vin_clk | capture | pin vin_clk | 1029 | 1.645 | 1.821 | 0.176 |

## Register-to-register paths

Slack in ns without and with the clock insertion of both registers.

| Launch | Capture | Setup edge | Hold edge | Endpoints | Setup, no skew | Setup | Hold, no skew | Hold |
|---|---|---|---|---|---|---|---|---|
| capture | capture | 13.468 | 0.000 | 2505 | 4.809 | 4.707 | 0.359 | 0.257 |
| core | core | 18.518 | 0.000 | 36250 | 4.124 | 4.113 | 0.359 | 0.349 |
| host | host | 16.667 | 0.000 | 10760 | 4.234 | 4.175 | 0.341 | 0.300 |
| memory | memory | 7.407 | 0.000 | 10393 | 0.909 | 0.899 | 0.201 | 0.275 |
| memory | memory pins | 5.556 | -1.852 | 0 | - | - | - | - |
| memory pins | memory | 1.852 | -5.556 | 0 | - | - | - | - |
| memory pins | memory pins | 7.407 | 0.000 | 0 | - | - | - | - |
| output | output | 13.468 | 0.000 | 3987 | 3.409 | 3.399 | 0.359 | 0.349 |
| output | output pins | 6.734 | 0.000 | 0 | - | - | - | - |
| output pins | output | 6.734 | 0.000 | 0 | - | - | - | - |
| output pins | output pins | 6.734 | 0.000 | 0 | - | - | - | - |

### Worst hold endpoints

| Slack (ns) | Launch, capture | Capture clock (ns) | Endpoint | One launching register |
|---|---|---|---|---|
| 0.257 | capture, capture | 1.821 | `vpu.capture_fifo.g_rdecode_split.rfold_seen_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q_2.M` | `vpu.capture_fifo.u_rptr_sync.stage_TRELLIS_FF_Q_4` |
| 0.257 | capture, capture | 1.821 | `vpu.g_trace[0].trace.recorder.probe_second_TRELLIS_FF_Q_67.M` | `vpu.g_trace[0].trace.recorder.probe_first_TRELLIS_FF_Q_66` |
| 0.259 | capture, capture | 1.821 | `vpu.capture.c_d1_TRELLIS_FF_Q_4.M` | `vpu.capture.c_in_TRELLIS_FF_Q_4` |
| 0.259 | capture, capture | 1.821 | `vpu.capture.c_d1_TRELLIS_FF_Q_7.M` | `vpu.capture.c_in_TRELLIS_FF_Q_7` |
| 0.259 | capture, capture | 1.821 | `vpu.capture.c_d2_TRELLIS_FF_Q_6.M` | `vpu.capture.c_d1_TRELLIS_FF_Q_6` |
| 0.259 | capture, capture | 1.821 | `vpu.capture.c_d3_TRELLIS_FF_Q_7.M` | `vpu.capture.c_d2_TRELLIS_FF_Q_8` |
| 0.259 | capture, capture | 1.821 | `vpu.capture.ev_field_errors_TRELLIS_FF_Q_DI_LUT4_C_Z_LUT4_D_Z_LUT4_Z_29_C_LUT4_Z_D_LUT4_Z_C_CCU2C_S1_CIN_CCU2C_COUT_B1_LUT4_D_Z_TRELLIS_FF_Q_1.M` | `vpu.capture.y_d2_TRELLIS_FF_Q_7` |
| 0.259 | capture, capture | 1.821 | `vpu.capture.field_parity_TRELLIS_FF_DI.M` | `vpu.capture.field_parity_TRELLIS_FF_Q` |

### Worst setup endpoints

| Slack (ns) | Launch, capture | Capture clock (ns) | Endpoint | One launching register |
|---|---|---|---|---|
| 0.899 | memory, memory | 0.474 | `vpu.channel_a.next_write_LUT4_D_1_B_LUT4_A_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI.DI` | `vpu.channel_a.next_cmd_LUT4_Z_1_D_LUT4_Z_C_LUT4_D_Z_LUT4_Z_3_D_LUT4_D_Z_TRELLIS_FF_Q` |
| 0.976 | memory, memory | 0.474 | `vpu.channel_a.next_ba_LUT4_Z_C_TRELLIS_FF_Q.LSR` | `vpu.capture_fifo.rrst_n_TRELLIS_FF_Q` |
| 1.080 | memory, memory | 0.474 | `vpu.g_bridge_a[1].bridge.g_read.head_read_len_TRELLIS_FF_Q_5.LSR` | `vpu.g_bridge_a[1].bridge.cmd_fifo.rbin_TRELLIS_FF_Q_4` |
| 1.126 | memory, memory | 0.474 | `vpu.g_bridge_a[1].bridge.g_read.head_read_len_TRELLIS_FF_Q_6.LSR` | `vpu.g_bridge_a[1].bridge.cmd_fifo.rbin_TRELLIS_FF_Q_4` |
| 1.134 | memory, memory | 0.474 | `vpu.channel_a.s0_addr_TRELLIS_FF_Q_8.LSR` | `vpu.capture_fifo.rrst_n_TRELLIS_FF_Q` |
| 1.134 | memory, memory | 0.474 | `vpu.channel_a.s0_addr_TRELLIS_FF_Q_9.LSR` | `vpu.capture_fifo.rrst_n_TRELLIS_FF_Q` |
| 1.134 | memory, memory | 0.474 | `vpu.writer.burst_addr_TRELLIS_FF_Q_13.LSR` | `vpu.capture_fifo.rrst_n_TRELLIS_FF_Q` |
| 1.134 | memory, memory | 0.474 | `vpu.writer.burst_addr_TRELLIS_FF_Q_16.LSR` | `vpu.capture_fifo.rrst_n_TRELLIS_FF_Q` |

## Related clocks at the I/O cells

| Clock net | PLL output | Period (ns) | Phase (ns) | I/O cells | Earliest (ns) | Latest (ns) |
|---|---|---|---|---|---|---|
| mem_clk | pll_sys.CLKOP | 7.407 | 0.000 | 109 | 0.450 | 0.450 |
| sda_clk_shifted | pll_sys.CLKOS | 7.407 | 5.556 | 1 | 0.450 | 0.450 |
| sdb_clk_shifted | pll_sys.CLKOS2 | 7.407 | 5.556 | 1 | 0.450 | 0.450 |
| vid_clk_aligned | pll_vid.CLKOS | 13.468 | 0.000 | 20 | 0.450 | 0.450 |
| vid_clk_fast | pll_vid.CLKOP | 6.734 | 0.000 | 1 | 0.450 | 0.450 |

## I/O cells

Clock insertion at the I/O registers and DDR cells of each port, and for inputs taken by a fabric register, the routed delay from the pad's input cell to that register (the input delay cell is not in it).

| Port | Clock | I/O cells | Clock at I/O cells (ns) | Fabric captures | Data route (ns) | Clock at capture (ns) |
|---|---|---|---|---|---|---|
| i2c_scl | core_clk | 0 | - | 1 | 3.475 to 3.785 | 0.474 to 0.484 |
| i2c_sda | core_clk | 0 | - | 1 | 3.358 to 3.683 | 0.474 to 0.484 |
| reset_n | core_clk, mem_clk, usb_clk, vid_clk_aligned, vin_clk | 0 | - | 30 | 2.611 to 5.417 | 0.474 to 1.821 |
| sda_addr | mem_clk | 13 | 0.450 to 0.450 | 0 | - | - |
| sda_ba | mem_clk | 2 | 0.450 to 0.450 | 0 | - | - |
| sda_cas_n | mem_clk | 1 | 0.450 to 0.450 | 0 | - | - |
| sda_clk | sda_clk_shifted | 1 | 0.450 to 0.450 | 0 | - | - |
| sda_dq | mem_clk | 32 | 0.450 to 0.450 | 0 | - | - |
| sda_dqm | mem_clk | 4 | 0.450 to 0.450 | 0 | - | - |
| sda_ras_n | mem_clk | 1 | 0.450 to 0.450 | 0 | - | - |
| sda_we_n | mem_clk | 1 | 0.450 to 0.450 | 0 | - | - |
| sdb_addr | mem_clk | 13 | 0.450 to 0.450 | 0 | - | - |
| sdb_ba | mem_clk | 2 | 0.450 to 0.450 | 0 | - | - |
| sdb_cas_n | mem_clk | 1 | 0.450 to 0.450 | 0 | - | - |
| sdb_cke | mem_clk | 1 | 0.450 to 0.450 | 0 | - | - |
| sdb_clk | sdb_clk_shifted | 1 | 0.450 to 0.450 | 0 | - | - |
| sdb_dq | mem_clk | 32 | 0.450 to 0.450 | 0 | - | - |
| sdb_dqm | mem_clk | 4 | 0.450 to 0.450 | 0 | - | - |
| sdb_ras_n | mem_clk | 1 | 0.450 to 0.450 | 0 | - | - |
| sdb_we_n | mem_clk | 1 | 0.450 to 0.450 | 0 | - | - |
| usb_d | usb_clk | 8 | 1.471 to 1.520 | 0 | - | - |
| usb_oe_n | usb_clk | 1 | 1.471 to 1.520 | 0 | - | - |
| usb_rd_n | usb_clk | 1 | 1.471 to 1.520 | 0 | - | - |
| usb_rxf_n | usb_clk | 1 | 1.471 to 1.520 | 0 | - | - |
| usb_txe_n | usb_clk | 1 | 1.471 to 1.520 | 0 | - | - |
| usb_wr_n | usb_clk | 1 | 1.471 to 1.520 | 0 | - | - |
| vin_data | vin_clk | 0 | - | 39 | 1.263 to 3.458 | 1.719 to 1.821 |
| vout_data | vid_clk_aligned | 20 | 0.450 to 0.450 | 0 | - | - |
| vout_pixel_clk | vid_clk_fast | 1 | 0.450 to 0.450 | 0 | - | - |

## Pads driven from fabric registers

Arrival at the pad cell's data (I) or enable (T) input after the launching clock edge at its PLL output or clock pad, with the clock insertion.

| Port | Input | Domain | Pads | Arrival (ns) |
|---|---|---|---|---|
| i2c_scl | T | core | 1 | 5.981 to 6.899 |
| i2c_sda | T | core | 1 | 6.400 to 7.294 |
| sda_cke | I | memory | 1 | 2.236 to 2.575 |
| usb_d | T | host | 8 | 3.154 to 3.818 |

42941 routed clock pips were given a delay, 25231 of them without a class in the database at 0.050 ns. 442 I/O register figures were taken from the database in place of the SDF.
