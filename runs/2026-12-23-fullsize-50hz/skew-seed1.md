# Clock skew

Routed design `build/pnr/64a4bec9aa9d55d7/routed.json`, LPF `fpga/vpu.lpf`, Trellis timing database `/usr/local/share/trellis/database/ECP5/timing/speed_8`.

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
| capture | capture | 13.468 | 0.000 | 2504 | 4.487 | 4.385 | 0.201 | 0.183 |
| core | core | 18.518 | 0.000 | 36250 | 4.749 | 4.738 | 0.229 | 0.303 |
| host | host | 16.667 | 0.000 | 10760 | 3.293 | 3.234 | 0.229 | 0.254 |
| memory | memory | 7.407 | 0.000 | 10393 | 0.925 | 0.915 | 0.201 | 0.275 |
| memory | memory pins | 5.556 | -1.852 | 0 | - | - | - | - |
| memory pins | memory | 1.852 | -5.556 | 0 | - | - | - | - |
| memory pins | memory pins | 7.407 | 0.000 | 0 | - | - | - | - |
| output | output | 13.468 | 0.000 | 3987 | 3.852 | 3.842 | 0.359 | 0.349 |
| output | output pins | 6.734 | 0.000 | 0 | - | - | - | - |
| output pins | output | 6.734 | 0.000 | 0 | - | - | - | - |
| output pins | output pins | 6.734 | 0.000 | 0 | - | - | - | - |

### Worst hold endpoints

| Slack (ns) | Launch, capture | Capture clock (ns) | Endpoint | One launching register |
|---|---|---|---|---|
| 0.183 | capture, capture | 1.737 | `vpu.g_trace[0].trace.g_ring[2].ram.mem.0.0.ADA3` | `vpu.g_trace[0].trace.recorder.write_address_TRELLIS_FF_Q_9` |
| 0.254 | host, host | 1.470 | `vpu.g_bridge_b[2].bridge.g_read.read_fifo.g_ram.u_ram.mem.0.0.ADB12` | `vpu.g_bridge_b[2].bridge.g_read.read_fifo.g_ram.fetch_bin_TRELLIS_FF_Q_6` |
| 0.254 | host, host | 1.470 | `vpu.g_bridge_b[2].bridge.g_read.read_fifo.g_ram.u_ram.mem.0.0.ADB6` | `vpu.g_bridge_b[2].bridge.g_read.read_fifo.g_ram.fetch_bin_TRELLIS_FF_Q` |
| 0.257 | capture, capture | 1.821 | `vpu.capture.c_d2_TRELLIS_FF_Q_4.M` | `vpu.capture.c_d1_TRELLIS_FF_Q_3` |
| 0.257 | capture, capture | 1.821 | `vpu.g_slave[0].slave.settled_TRELLIS_FF_DI.M` | `vpu.g_slave[0].slave.settled_TRELLIS_FF_Q` |
| 0.257 | capture, capture | 1.821 | `vpu.g_trace[0].trace.recorder.probe_second_TRELLIS_FF_Q_10.M` | `vpu.g_trace[0].trace.recorder.probe_first_TRELLIS_FF_Q_10` |
| 0.257 | capture, capture | 1.821 | `vpu.g_trace[0].trace.recorder.probe_second_TRELLIS_FF_Q_11.M` | `vpu.g_trace[0].trace.recorder.probe_first_TRELLIS_FF_Q_11` |
| 0.259 | capture, capture | 1.821 | `vpu.cap_rst_n_TRELLIS_FF_Q.M` | `vpu.cap_rst_sync.stage_TRELLIS_FF_Q` |

### Worst setup endpoints

| Slack (ns) | Launch, capture | Capture clock (ns) | Endpoint | One launching register |
|---|---|---|---|---|
| 0.915 | memory, memory | 0.474 | `vpu.g_bridge_a[0].bridge.g_write.ack_fifo.store_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_D_C_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI.DI` | `vpu.channel_a.next_write_LUT4_C_1_B_TRELLIS_FF_Q` |
| 1.185 | memory, memory | 0.474 | `vpu.writer.field_ok_TRELLIS_FF_Q.CE` | `vpu.capture_fifo.u_rclear.far_pending_next_LUT4_Z_D_TRELLIS_FF_Q` |
| 1.242 | memory, memory | 0.474 | `vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z_B_TRELLIS_FF_Q.DI` | `vpu.g_trace[1].trace.g_ring[0].ram.we_LUT4_Z_C_TRELLIS_FF_Q` |
| 1.351 | memory, memory | 0.474 | `vpu.channel_b.next_cmd_LUT4_Z_1_D_LUT4_Z_C_LUT4_A_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI` | `vpu.channel_b.next_cmd_LUT4_Z_1_D_LUT4_Z_C_LUT4_A_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI` |
| 1.398 | memory, memory | 0.474 | `vpu.channel_a.winner_TRELLIS_FF_Q.DI` | `vpu.channel_a.pick_onehot_LUT4_Z_1_D_LUT4_Z_C_TRELLIS_FF_Q` |
| 1.401 | memory, memory | 0.474 | `vpu.g_bridge_b[2].bridge.g_read.head_read_len_TRELLIS_FF_Q_3.LSR` | `vpu.g_bridge_b[2].bridge.cmd_fifo.rbin_TRELLIS_FF_Q` |
| 1.406 | memory, memory | 0.474 | `vpu.channel_b.ev_refresh_TRELLIS_FF_Q.DI` | `vpu.channel_b.head_write_LUT4_B_1_Z_TRELLIS_FF_DI` |
| 1.440 | memory, memory | 0.474 | `vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE` | `vpu.g_trace[1].trace.g_ring[0].ram.we_LUT4_Z_C_TRELLIS_FF_Q` |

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
| i2c_scl | core_clk | 0 | - | 1 | 2.927 to 3.287 | 0.474 to 0.484 |
| i2c_sda | core_clk | 0 | - | 1 | 2.645 to 2.905 | 0.474 to 0.484 |
| reset_n | core_clk, mem_clk, usb_clk, vid_clk_aligned, vin_clk | 0 | - | 30 | 2.729 to 5.371 | 0.474 to 1.821 |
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
| vin_data | vin_clk | 0 | - | 39 | 1.228 to 3.440 | 1.719 to 1.821 |
| vout_data | vid_clk_aligned | 20 | 0.450 to 0.450 | 0 | - | - |
| vout_pixel_clk | vid_clk_fast | 1 | 0.450 to 0.450 | 0 | - | - |

## Pads driven from fabric registers

Arrival at the pad cell's data (I) or enable (T) input after the launching clock edge at its PLL output or clock pad, with the clock insertion.

| Port | Input | Domain | Pads | Arrival (ns) |
|---|---|---|---|---|
| i2c_scl | T | core | 1 | 6.015 to 6.815 |
| i2c_sda | T | core | 1 | 5.815 to 6.586 |
| sda_cke | I | memory | 1 | 2.512 to 2.867 |
| usb_d | T | host | 8 | 2.938 to 3.751 |

42985 routed clock pips were given a delay, 25303 of them without a class in the database at 0.050 ns. 442 I/O register figures were taken from the database in place of the SDF.
