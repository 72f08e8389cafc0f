# Clock skew

Routed design `build/pnr/e6a9b795dacb2729/routed.json`, LPF `fpga/vpu.lpf`, Trellis timing database `/usr/local/share/trellis/database/ECP5/timing/speed_8`.

## Clock insertion

| Clock net | Domain | Source | Sinks | Earliest (ns) | Latest (ns) | Skew (ns) |
|---|---|---|---|---|---|---|
| core_clk | core | pll_sys.CLKOS3 | 16589 | 0.400 | 0.484 | 0.084 |
| mem_clk | memory | pll_sys.CLKOP | 4763 | 0.400 | 0.484 | 0.084 |
| sda_clk_shifted | memory pins | pll_sys.CLKOS | 1 | 0.450 | 0.450 | 0.000 |
| sdb_clk_shifted | memory pins | pll_sys.CLKOS2 | 1 | 0.450 | 0.450 | 0.000 |
| usb_clk | host | pin usb_clk | 4248 | 1.421 | 1.554 | 0.133 |
| vid_clk_aligned | output | pll_vid.CLKOS | 1701 | 0.400 | 0.484 | 0.084 |
| vid_clk_fast | output pins | pll_vid.CLKOP | 1 | 0.450 | 0.450 | 0.000 |
| vin_clk | capture | pin vin_clk | 1032 | 1.645 | 1.821 | 0.176 |

## Register-to-register paths

Slack in ns without and with the clock insertion of both registers.

| Launch | Capture | Setup edge | Hold edge | Endpoints | Setup, no skew | Setup | Hold, no skew | Hold |
|---|---|---|---|---|---|---|---|---|
| capture | capture | 13.468 | 0.000 | 2510 | 5.016 | 4.914 | 0.359 | 0.257 |
| core | core | 18.518 | 0.000 | 36252 | 4.742 | 4.731 | 0.201 | 0.275 |
| host | host | 16.667 | 0.000 | 10760 | 3.201 | 3.142 | 0.229 | 0.254 |
| memory | memory | 7.407 | 0.000 | 10398 | 0.830 | 0.820 | 0.201 | 0.275 |
| memory | memory pins | 5.556 | -1.852 | 0 | - | - | - | - |
| memory pins | memory | 1.852 | -5.556 | 0 | - | - | - | - |
| memory pins | memory pins | 7.407 | 0.000 | 0 | - | - | - | - |
| output | output | 13.468 | 0.000 | 3992 | 3.465 | 3.455 | 0.359 | 0.349 |
| output | output pins | 6.734 | 0.000 | 0 | - | - | - | - |
| output pins | output | 6.734 | 0.000 | 0 | - | - | - | - |
| output pins | output pins | 6.734 | 0.000 | 0 | - | - | - | - |

### Worst hold endpoints

| Slack (ns) | Launch, capture | Capture clock (ns) | Endpoint | One launching register |
|---|---|---|---|---|
| 0.254 | host, host | 1.470 | `vpu.g_trace[0].trace.g_ring[1].ram.mem.0.0.ADB11` | `vpu.g_trace[0].trace.host.ring_address_TRELLIS_FF_Q_1` |
| 0.254 | host, host | 1.470 | `vpu.g_trace[0].trace.g_ring[1].ram.mem.0.0.ADB3` | `vpu.g_trace[0].trace.host.ring_address_TRELLIS_FF_Q` |
| 0.257 | capture, capture | 1.821 | `vpu.capture.c_d2_TRELLIS_FF_Q_1.M` | `vpu.capture.c_d1_TRELLIS_FF_Q_1` |
| 0.257 | capture, capture | 1.821 | `vpu.capture.c_d2_TRELLIS_FF_Q_2.M` | `vpu.capture.c_d1_TRELLIS_FF_Q_2` |
| 0.257 | capture, capture | 1.821 | `vpu.g_slave[0].slave.settled_TRELLIS_FF_DI.M` | `vpu.g_slave[0].slave.settled_TRELLIS_FF_Q` |
| 0.257 | capture, capture | 1.821 | `vpu.g_slave[0].slave.state_TRELLIS_FF_Q.M` | `vpu.g_slave[0].slave.state_TRELLIS_FF_Q_1` |
| 0.257 | capture, capture | 1.821 | `vpu.g_trace[0].trace.recorder.probe_second_TRELLIS_FF_Q_25.M` | `vpu.g_trace[0].trace.recorder.probe_first_TRELLIS_FF_Q_24` |
| 0.257 | capture, capture | 1.821 | `vpu.g_trace[0].trace.recorder.probe_second_TRELLIS_FF_Q_4.M` | `vpu.g_trace[0].trace.recorder.probe_first_TRELLIS_FF_Q_3` |

### Worst setup endpoints

| Slack (ns) | Launch, capture | Capture clock (ns) | Endpoint | One launching register |
|---|---|---|---|---|
| 0.820 | memory, memory | 0.474 | `sda_dqm_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q.DI` | `vpu.channel_a.next_write_LUT4_C_B_TRELLIS_FF_Q` |
| 0.826 | memory, memory | 0.474 | `vpu.channel_a.winner_TRELLIS_FF_Q_2.DI` | `vpu.channel_a.pick_onehot_LUT4_Z_B_LUT4_D_Z_TRELLIS_FF_Q` |
| 0.836 | memory, memory | 0.474 | `vpu.channel_a.winner_TRELLIS_FF_Q_1.DI` | `vpu.channel_a.pick_onehot_LUT4_Z_B_LUT4_D_Z_TRELLIS_FF_Q` |
| 1.264 | memory, memory | 0.474 | `sda_dqm_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.DI` | `sda_dqm_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q` |
| 1.322 | memory, memory | 0.474 | `vpu.g_bridge_a[5].bridge.g_write.write_fifo.g_ram.g_head_reg.head_TRELLIS_FF_Q_25.M` | `vpu.g_bridge_a[5].bridge.g_write.write_fifo.g_ram.u_ram.mem.0.0` |
| 1.436 | memory, memory | 0.474 | `vpu.g_bridge_a[5].bridge.g_write.write_fifo.g_ram.g_head_reg.head_TRELLIS_FF_Q_1.M` | `vpu.g_bridge_a[5].bridge.g_write.write_fifo.g_ram.u_ram.mem.0.0` |
| 1.483 | memory, memory | 0.474 | `vpu.channel_a.winner_onehot_TRELLIS_FF_Q_2.DI` | `vpu.channel_a.pick_onehot_LUT4_Z_B_LUT4_D_Z_TRELLIS_FF_Q` |
| 1.514 | memory, memory | 0.474 | `vpu.channel_a.s0_addr_TRELLIS_FF_Q_10.DI` | `vpu.channel_a.next_addr_LUT4_Z_4_B_TRELLIS_FF_Q` |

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
| i2c_scl | core_clk | 0 | - | 1 | 3.087 to 3.369 | 0.474 to 0.484 |
| i2c_sda | core_clk | 0 | - | 1 | 3.268 to 3.569 | 0.474 to 0.484 |
| reset_n | core_clk, mem_clk, usb_clk, vid_clk_aligned, vin_clk | 0 | - | 30 | 3.340 to 5.730 | 0.474 to 1.821 |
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
| vin_data | vin_clk | 0 | - | 39 | 1.183 to 3.541 | 1.719 to 1.821 |
| vout_data | vid_clk_aligned | 20 | 0.450 to 0.450 | 0 | - | - |
| vout_pixel_clk | vid_clk_fast | 1 | 0.450 to 0.450 | 0 | - | - |

## Pads driven from fabric registers

Arrival at the pad cell's data (I) or enable (T) input after the launching clock edge at its PLL output or clock pad, with the clock insertion.

| Port | Input | Domain | Pads | Arrival (ns) |
|---|---|---|---|---|
| i2c_scl | T | core | 1 | 6.304 to 7.105 |
| i2c_sda | T | core | 1 | 6.642 to 7.541 |
| sda_cke | I | memory | 1 | 2.475 to 2.816 |
| usb_d | T | host | 8 | 2.895 to 3.650 |

43005 routed clock pips were given a delay, 25293 of them without a class in the database at 0.050 ns. 442 I/O register figures were taken from the database in place of the SDF.
