| Kind | From | To | Destination or source | Bits | Max delay (ns) | Skew (ns) | Bound (ns) | Result |
|---|---|---|---|---|---|---|---|---|
| FIFO RAM | capture | memory | vpu.capture_fifo.g_ram.u_ram | 1 |  |  |  | pass |
| FIFO RAM | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.g_ram.u_ram | 1 |  |  |  | pass |
| FIFO RAM | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.g_ram.u_ram | 1 |  |  |  | pass |
| FIFO RAM | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.g_ram.u_ram | 1 |  |  |  | pass |
| FIFO RAM | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.g_ram.u_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.g_ram.u_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.g_ram.u_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.g_ram.u_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.g_ram.u_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.g_ram.u_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.g_ram.u_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.g_ram.u_ram | 2 |  |  |  | pass |
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_sync | 2 | 0.85 | 0.09 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.40 | 0.39 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.27 | 0.50 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.28 | 0.31 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 0.97 | 0.20 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.34 | 0.23 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.18 | 0.08 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.12 | 0.20 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.16 | 0.01 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.84 | 0.90 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.36 | 0.43 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.44 | 0.08 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.16 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.23 | 0.14 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_sync | 2 | 1.12 | 0.18 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_sync | 2 | 1.06 | 0.28 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_sync | 2 | 1.05 | 0.13 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_sync | 2 | 1.18 | 0.04 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.34 | 0.37 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 0.97 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.51 | 0.75 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.16 | 0.22 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.19 | 0.22 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.05 | 0.08 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.37 | 0.24 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 0.97 | 0.19 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_sync | 2 | 0.92 | 0.15 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.39 | 0.47 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 1.02 | 0.09 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.20 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.92 | 0.14 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.24 | 0.27 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.94 | 0.01 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 1.18 | 0.26 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.13 | 0.34 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.14 | 0.02 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.97 | 0.03 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.93 | 0.02 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 0.96 | 0.03 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.13 | 0.37 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_sync | 2 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_sync | 2 | 0.92 | 0.14 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.42 | 0.30 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 1.19 | 0.22 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 0.92 | 0.01 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.12 | 0.19 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.91 | 0.01 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 1.11 | 0.14 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.14 | 0.03 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.92 | 0.01 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_sync | 2 | 1.18 | 0.26 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_sync | 2 | 1.33 | 0.19 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.54 | 0.37 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.01 | 0.23 |  | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.23 | 1.08 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.99 | 2.06 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[9] | 52 | 5.06 | 2.00 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.32 | 1.45 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[9] | 33 | 4.06 | 1.14 | 7.41 | pass |
| FIFO storage | core | memory | vpu.ring_dn_fifo.g_flops.slots[0] vpu.ring_dn_fifo.g_flops.slots[1] vpu.ring_dn_fifo.g_flops.slots[2] vpu.ring_dn_fifo.g_flops.slots[3] | 11 | 4.74 | 2.72 | 7.41 | pass |
| FIFO storage | core | output | vpu.tb_up_fifo.g_flops.slots[0] vpu.tb_up_fifo.g_flops.slots[1] vpu.tb_up_fifo.g_flops.slots[2] vpu.tb_up_fifo.g_flops.slots[3] | 15 | 4.70 | 2.93 | 13.47 | pass |
| FIFO storage | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[9] | 52 | 6.08 | 3.11 | 7.41 | pass |
| FIFO storage | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.15 | 1.23 | 7.41 | pass |
| FIFO storage | memory | core | vpu.ring_up_fifo.g_flops.slots[0] vpu.ring_up_fifo.g_flops.slots[1] vpu.ring_up_fifo.g_flops.slots[2] vpu.ring_up_fifo.g_flops.slots[3] | 25 | 4.11 | 2.47 | 7.41 | pass |
| FIFO storage | output | core | vpu.tb_dn_fifo.g_flops.slots[0] vpu.tb_dn_fifo.g_flops.slots[1] vpu.tb_dn_fifo.g_flops.slots[2] vpu.tb_dn_fifo.g_flops.slots[3] | 5 | 3.34 | 1.29 | 13.47 | pass |
| FIFO storage | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[9] | 35 | 3.92 | 1.24 | 7.41 | pass |
| Gray pointer | capture | memory | vpu.capture_fifo.u_wptr_sync | 10 | 1.18 | 0.28 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.21 | 0.30 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.68 | 0.91 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.20 | 0.29 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.65 | 0.68 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wptr_sync | 5 | 1.35 | 0.31 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.39 | 0.61 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.16 | 0.24 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.66 | 0.69 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wptr_sync | 5 | 1.18 | 0.27 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.35 | 0.44 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.28 | 0.51 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.64 | 0.20 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.33 | 0.37 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_dn_fifo.u_wptr_sync | 3 | 1.13 | 0.19 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_up_fifo.u_rptr_sync | 3 | 1.19 | 0.20 | 7.41 | pass |
| Gray pointer | core | output | vpu.tb_dn_fifo.u_rptr_sync | 3 | 1.15 | 0.21 | 13.47 | pass |
| Gray pointer | core | output | vpu.tb_up_fifo.u_wptr_sync | 3 | 1.10 | 0.12 | 13.47 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wptr_sync | 5 | 1.15 | 0.39 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.19 | 0.43 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.23 | 0.31 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.37 | 0.52 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.15 | 0.24 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.42 | 0.48 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.17 | 0.06 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.54 | 0.60 | 7.41 | pass |
| Gray pointer | memory | capture | vpu.capture_fifo.u_rptr_sync | 10 | 0.94 | 0.03 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.21 | 0.10 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.59 | 0.65 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.53 | 0.58 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.33 | 0.37 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rptr_sync | 5 | 1.26 | 0.32 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.35 | 0.43 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.58 | 0.61 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.56 | 0.53 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rptr_sync | 5 | 1.43 | 0.46 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.18 | 0.27 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.16 | 0.39 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.18 | 0.21 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.14 | 0.20 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_dn_fifo.u_rptr_sync | 3 | 1.32 | 0.20 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_up_fifo.u_wptr_sync | 3 | 1.11 | 0.33 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rptr_sync | 5 | 1.15 | 0.22 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.16 | 0.24 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 0.96 | 0.18 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.34 | 0.56 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.14 | 0.38 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.02 | 0.25 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.02 | 0.23 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.13 | 0.22 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rptr_sync | 5 | 1.11 | 0.20 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wptr_sync | 11 | 0.94 | 0.18 | 7.41 | pass |
| Gray pointer | output | core | vpu.tb_dn_fifo.u_wptr_sync | 3 | 1.12 | 0.20 | 13.47 | pass |
| Gray pointer | output | core | vpu.tb_up_fifo.u_rptr_sync | 3 | 1.43 | 0.51 | 13.47 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wptr_sync | 5 | 1.55 | 0.43 | 7.41 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rptr_sync | 11 | 1.18 | 0.27 | 7.41 | pass |
| handshake payload | capture | host | vpu.g_slave[0].slave.ack_payload | 33 | 1.31 | 0.54 | 13.47 | pass |
| handshake payload | core | host | vpu.g_slave[2].slave.ack_payload | 33 | 1.17 | 0.39 | 16.67 | pass |
| handshake payload | host | capture | trace request | 398 | 4.02 | 3.26 | 13.47 | pass |
| handshake payload | host | capture | vpu.g_slave[0].slave.ack_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.26 | 0.00 | 13.47 | pass |
| handshake payload | host | capture | vpu.host.payload | 44 | 1.34 | 0.55 | 13.47 | pass |
| handshake payload | host | core | trace request | 398 | 3.51 | 2.75 | 16.67 | pass |
| handshake payload | host | core | vpu.g_slave[2].slave.ack_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.81 | 0.09 | 16.67 | pass |
| handshake payload | host | core | vpu.host.payload | 44 | 1.39 | 0.63 | 16.67 | pass |
| handshake payload | host | memory | trace request | 398 | 4.32 | 3.56 | 7.41 | pass |
| handshake payload | host | memory | vpu.g_trace[1].trace.recorder.domain_flag_TRELLIS_FF_DI_Q_LUT4_D_1_Z_TRELLIS_FF_DI_Q_LUT4_B_A_LUT4_C_Z | 2 | 1.88 | 0.00 | 7.41 | pass |
| handshake payload | host | memory | vpu.host.payload | 44 | 1.26 | 0.49 | 7.41 | pass |
| handshake payload | host | output | trace request | 398 | 3.59 | 2.82 | 13.47 | pass |
| handshake payload | host | output | vpu.g_slave[3].slave.ack_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.37 | 0.00 | 13.47 | pass |
| handshake payload | host | output | vpu.host.payload | 44 | 1.79 | 1.02 | 13.47 | pass |
| handshake payload | memory | host | vpu.g_slave[1].slave.ack_payload | 33 | 1.23 | 0.46 | 7.41 | pass |
| handshake payload | output | host | vpu.g_slave[3].slave.ack_payload | 33 | 1.33 | 0.57 | 13.47 | pass |
| held payload | capture | host | trace record | 36 | 1.43 | 0.65 | 13.47 | pass |
| held payload | core | host | trace record | 36 | 1.25 | 0.33 | 16.67 | pass |
| held payload | memory | host | trace record | 36 | 1.27 | 0.35 | 7.41 | pass |
| held payload | output | host | trace record | 36 | 1.33 | 0.42 | 13.47 | pass |
| reset synchronizer | core | capture | vpu.cap_rst_sync | 2 | 1.90 | 0.00 |  | pass |
| reset synchronizer | host | capture | vpu.cap_rst_sync | 2 | 2.27 | 0.00 |  | pass |
| reset synchronizer | host | core | vpu.core_rst_sync | 2 | 1.64 | 0.00 |  | pass |
| reset synchronizer | host | memory | vpu.mem_rst_sync | 2 | 2.33 | 0.00 |  | pass |
| reset synchronizer | host | output | vpu.out_rst_sync | 2 | 1.89 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_por_sync | 2 | 7.97 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_rst_sync | 2 | 8.71 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 7.97 | 0.02 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_rst_sync | 2 | 6.03 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 7.16 | 0.00 |  | pass |
| reset synchronizer | pll lock | host | vpu.host_rst_sync | 2 | 7.43 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 7.01 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_rst_sync | 2 | 8.39 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 7.48 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_rst_sync | 2 | 8.51 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_por_sync | 2 | 4.92 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_rst_sync | 2 | 5.67 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 4.92 | 0.02 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_rst_sync | 2 | 4.00 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 4.12 | 0.00 |  | pass |
| reset synchronizer | port reset_n | host | vpu.host_rst_sync | 2 | 4.39 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 3.96 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_rst_sync | 2 | 5.35 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 4.44 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_rst_sync | 2 | 5.47 | 0.00 |  | pass |
| synchronizer | capture | core | vpu.control.u_loss.u_presence_sync | 1 | 1.45 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.g_trace[0].trace.host.u_level_sync | 5 | 1.23 | 0.46 |  | pass |
| synchronizer | capture | host | vpu.host.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| synchronizer | core | host | vpu.g_trace[2].trace.host.u_level_sync | 5 | 1.25 | 0.34 |  | pass |
| synchronizer | core | host | vpu.host.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.lost_sync | 1 | 2.16 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_slave[0].slave.u_req_sync | 1 | 2.79 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_trace[0].trace.recorder.u_request_sync | 1 | 1.47 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_slave[2].slave.u_req_sync | 1 | 0.77 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_trace[2].trace.recorder.u_request_sync | 1 | 1.14 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_slave[1].slave.u_req_sync | 1 | 1.15 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_trace[1].trace.recorder.u_request_sync | 1 | 1.12 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_slave[3].slave.u_req_sync | 1 | 1.34 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_trace[3].trace.recorder.u_request_sync | 1 | 1.13 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.g_trace[1].trace.host.u_level_sync | 5 | 1.37 | 0.46 |  | pass |
| synchronizer | memory | host | vpu.host.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| synchronizer | output | host | vpu.g_trace[3].trace.host.u_level_sync | 5 | 1.18 | 0.26 |  | pass |
| synchronizer | output | host | vpu.host.u_ack_sync | 1 | 1.15 | 0.00 |  | pass |
| synchronizer | port i2c_scl | core | vpu.sdi_setup.u_pin_sync | 1 | 2.51 | 0.00 |  | pass |
| synchronizer | port i2c_sda | core | vpu.sdi_setup.u_pin_sync | 1 | 2.11 | 0.00 |  | pass |
| trace ring | capture | host | vpu.g_trace[0].trace | 8 |  |  |  | pass |
| trace ring | core | host | vpu.g_trace[2].trace | 8 |  |  |  | pass |
| trace ring | memory | host | vpu.g_trace[1].trace | 8 |  |  |  | pass |
| trace ring | output | host | vpu.g_trace[3].trace | 8 |  |  |  | pass |
