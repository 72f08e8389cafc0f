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
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_sync | 2 | 0.79 | 0.02 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.21 | 0.01 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.12 | 0.12 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.23 | 0.11 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 0.79 | 0.02 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.32 | 0.16 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.13 | 0.16 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.33 | 0.21 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.25 | 0.07 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rclear.u_sync | 2 | 0.78 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 0.97 | 0.05 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.20 | 0.06 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.11 | 0.20 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.25 | 0.29 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_sync | 2 | 1.25 | 0.08 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_sync | 2 | 1.11 | 0.13 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_sync | 2 | 0.92 | 0.15 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_sync | 2 | 1.21 | 0.16 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.16 | 0.25 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.14 | 0.22 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.17 | 0.20 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.13 | 0.36 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.19 | 0.02 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.10 | 0.19 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 0.94 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_sync | 2 | 1.01 | 0.09 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.43 | 0.39 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 1.12 | 0.15 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.17 | 0.20 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 1.01 | 0.10 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.05 | 0.08 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.96 | 0.04 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 1.16 | 0.25 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.33 | 0.41 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.94 | 0.02 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 1.13 | 0.03 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.97 | 0.01 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 1.27 | 0.06 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.17 | 0.18 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_sync | 2 | 1.16 | 0.02 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_sync | 2 | 1.06 | 0.09 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.97 | 0.04 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 1.18 | 0.06 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 1.33 | 0.19 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.11 | 0.18 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.92 | 0.01 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 1.20 | 0.26 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 1.12 | 0.21 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 0.97 | 0.01 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.94 | 0.03 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_sync | 2 | 0.96 | 0.18 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_sync | 2 | 1.13 | 0.35 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.43 | 0.05 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.43 | 0.24 |  | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.22 | 1.09 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.37 | 1.40 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.37 | 1.35 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.10 | 1.01 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[9] | 33 | 3.97 | 0.97 | 7.41 | pass |
| FIFO storage | core | memory | vpu.ring_dn_fifo.g_flops.slots[0] vpu.ring_dn_fifo.g_flops.slots[1] vpu.ring_dn_fifo.g_flops.slots[2] vpu.ring_dn_fifo.g_flops.slots[3] | 11 | 3.70 | 1.75 | 7.41 | pass |
| FIFO storage | core | output | vpu.tb_up_fifo.g_flops.slots[0] vpu.tb_up_fifo.g_flops.slots[1] vpu.tb_up_fifo.g_flops.slots[2] vpu.tb_up_fifo.g_flops.slots[3] | 15 | 5.38 | 2.87 | 13.47 | pass |
| FIFO storage | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.52 | 1.69 | 7.41 | pass |
| FIFO storage | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.11 | 1.32 | 7.41 | pass |
| FIFO storage | memory | core | vpu.ring_up_fifo.g_flops.slots[0] vpu.ring_up_fifo.g_flops.slots[1] vpu.ring_up_fifo.g_flops.slots[2] vpu.ring_up_fifo.g_flops.slots[3] | 25 | 4.66 | 2.97 | 7.41 | pass |
| FIFO storage | output | core | vpu.tb_dn_fifo.g_flops.slots[0] vpu.tb_dn_fifo.g_flops.slots[1] vpu.tb_dn_fifo.g_flops.slots[2] vpu.tb_dn_fifo.g_flops.slots[3] | 5 | 2.89 | 0.68 | 13.47 | pass |
| FIFO storage | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[9] | 35 | 4.18 | 1.53 | 7.41 | pass |
| Gray pointer | capture | memory | vpu.capture_fifo.u_wptr_sync | 10 | 1.11 | 0.33 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.11 | 0.33 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.33 | 0.56 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.18 | 0.26 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.34 | 0.42 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wptr_sync | 5 | 1.51 | 0.39 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.32 | 0.55 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.16 | 0.22 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.59 | 0.82 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wptr_sync | 5 | 1.26 | 0.32 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.24 | 0.47 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.41 | 0.42 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.16 | 0.20 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.40 | 0.36 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_dn_fifo.u_wptr_sync | 3 | 0.96 | 0.05 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_up_fifo.u_rptr_sync | 3 | 1.31 | 0.20 | 7.41 | pass |
| Gray pointer | core | output | vpu.tb_dn_fifo.u_rptr_sync | 3 | 0.97 | 0.20 | 13.47 | pass |
| Gray pointer | core | output | vpu.tb_up_fifo.u_wptr_sync | 3 | 1.01 | 0.07 | 13.47 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wptr_sync | 5 | 1.13 | 0.21 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.17 | 0.26 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.27 | 0.30 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.34 | 0.57 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.39 | 0.47 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.35 | 0.35 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.15 | 0.38 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.27 | 0.33 | 7.41 | pass |
| Gray pointer | memory | capture | vpu.capture_fifo.u_rptr_sync | 10 | 1.02 | 0.11 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.35 | 0.43 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.27 | 0.48 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.34 | 0.16 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.53 | 0.42 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rptr_sync | 5 | 1.18 | 0.26 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.15 | 0.38 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 0.85 | 0.09 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.33 | 0.41 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rptr_sync | 5 | 1.39 | 0.63 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.60 | 0.66 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.33 | 0.42 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.19 | 0.22 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.17 | 0.39 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_dn_fifo.u_rptr_sync | 3 | 1.20 | 0.27 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_up_fifo.u_wptr_sync | 3 | 1.20 | 0.20 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rptr_sync | 5 | 1.34 | 0.43 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.41 | 0.50 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.14 | 0.21 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.36 | 0.58 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.18 | 0.22 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.53 | 0.39 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.16 | 0.39 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.23 | 0.45 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rptr_sync | 5 | 0.94 | 0.03 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wptr_sync | 11 | 1.13 | 0.35 | 7.41 | pass |
| Gray pointer | output | core | vpu.tb_dn_fifo.u_wptr_sync | 3 | 1.31 | 0.37 | 13.47 | pass |
| Gray pointer | output | core | vpu.tb_up_fifo.u_rptr_sync | 3 | 1.13 | 0.16 | 13.47 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wptr_sync | 5 | 1.18 | 0.20 | 7.41 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rptr_sync | 11 | 1.38 | 0.47 | 7.41 | pass |
| handshake payload | capture | host | vpu.g_slave[0].slave.ack_payload | 33 | 3.33 | 1.43 | 13.47 | pass |
| handshake payload | core | host | vpu.g_slave[2].slave.ack_payload | 33 | 3.78 | 1.57 | 16.67 | pass |
| handshake payload | host | capture | trace request | 398 | 3.67 | 2.90 | 13.47 | pass |
| handshake payload | host | capture | vpu.g_slave[0].slave.ack_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_A_LUT4_C_Z | 2 | 2.67 | 0.08 | 13.47 | pass |
| handshake payload | host | capture | vpu.host.payload | 44 | 2.87 | 1.26 | 13.47 | pass |
| handshake payload | host | core | trace request | 398 | 3.44 | 2.67 | 16.67 | pass |
| handshake payload | host | core | vpu.g_slave[2].slave.ack_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.68 | 0.18 | 16.67 | pass |
| handshake payload | host | core | vpu.host.payload | 44 | 3.04 | 1.99 | 16.67 | pass |
| handshake payload | host | memory | trace request | 398 | 3.66 | 2.89 | 7.41 | pass |
| handshake payload | host | memory | vpu.g_trace[1].trace.recorder.domain_flag_TRELLIS_FF_DI_Q_LUT4_D_1_Z_TRELLIS_FF_DI_Q_LUT4_B_A_LUT4_C_Z | 2 | 1.47 | 0.00 | 7.41 | pass |
| handshake payload | host | memory | vpu.host.payload | 44 | 2.24 | 1.47 | 7.41 | pass |
| handshake payload | host | output | trace request | 398 | 3.34 | 2.57 | 13.47 | pass |
| handshake payload | host | output | vpu.g_slave[3].slave.ack_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.92 | 0.00 | 13.47 | pass |
| handshake payload | host | output | vpu.host.payload | 44 | 2.95 | 1.55 | 13.47 | pass |
| handshake payload | memory | host | vpu.g_slave[1].slave.ack_payload | 33 | 2.37 | 1.26 | 7.41 | pass |
| handshake payload | output | host | vpu.g_slave[3].slave.ack_payload | 33 | 3.64 | 1.17 | 13.47 | pass |
| held payload | capture | host | trace record | 36 | 4.02 | 3.24 | 13.47 | pass |
| held payload | core | host | trace record | 36 | 4.76 | 3.85 | 16.67 | pass |
| held payload | memory | host | trace record | 36 | 3.55 | 2.63 | 7.41 | pass |
| held payload | output | host | trace record | 36 | 5.03 | 4.26 | 13.47 | pass |
| reset synchronizer | core | capture | vpu.cap_rst_sync | 2 | 2.56 | 0.00 |  | pass |
| reset synchronizer | host | capture | vpu.cap_rst_sync | 2 | 1.65 | 0.00 |  | pass |
| reset synchronizer | host | core | vpu.core_rst_sync | 2 | 1.70 | 0.00 |  | pass |
| reset synchronizer | host | memory | vpu.mem_rst_sync | 2 | 1.68 | 0.00 |  | pass |
| reset synchronizer | host | output | vpu.out_rst_sync | 2 | 1.46 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_por_sync | 2 | 7.88 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_rst_sync | 2 | 8.15 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 7.89 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_rst_sync | 2 | 6.50 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 7.34 | 0.00 |  | pass |
| reset synchronizer | pll lock | host | vpu.host_rst_sync | 2 | 7.38 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 9.18 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_rst_sync | 2 | 7.55 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 7.59 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_rst_sync | 2 | 7.65 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_por_sync | 2 | 3.87 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_rst_sync | 2 | 4.14 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 3.88 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_rst_sync | 2 | 1.90 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 3.33 | 0.00 |  | pass |
| reset synchronizer | port reset_n | host | vpu.host_rst_sync | 2 | 3.37 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 5.17 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_rst_sync | 2 | 3.54 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 3.58 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_rst_sync | 2 | 3.65 | 0.00 |  | pass |
| synchronizer | capture | core | vpu.control.u_loss.u_presence_sync | 1 | 1.22 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.g_trace[0].trace.host.u_level_sync | 5 | 1.93 | 0.91 |  | pass |
| synchronizer | capture | host | vpu.host.u_ack_sync | 1 | 2.12 | 0.00 |  | pass |
| synchronizer | core | host | vpu.g_trace[2].trace.host.u_level_sync | 5 | 1.34 | 0.40 |  | pass |
| synchronizer | core | host | vpu.host.u_ack_sync | 1 | 2.15 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.lost_sync | 1 | 2.61 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_slave[0].slave.u_req_sync | 1 | 1.69 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_trace[0].trace.recorder.u_request_sync | 1 | 1.35 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_slave[2].slave.u_req_sync | 1 | 1.44 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_trace[2].trace.recorder.u_request_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_slave[1].slave.u_req_sync | 1 | 1.45 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_trace[1].trace.recorder.u_request_sync | 1 | 1.21 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_slave[3].slave.u_req_sync | 1 | 1.90 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_trace[3].trace.recorder.u_request_sync | 1 | 1.23 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.g_trace[1].trace.host.u_level_sync | 5 | 1.38 | 0.36 |  | pass |
| synchronizer | memory | host | vpu.host.u_ack_sync | 1 | 1.63 | 0.00 |  | pass |
| synchronizer | output | host | vpu.g_trace[3].trace.host.u_level_sync | 5 | 1.43 | 0.66 |  | pass |
| synchronizer | output | host | vpu.host.u_ack_sync | 1 | 2.22 | 0.00 |  | pass |
| synchronizer | port i2c_scl | core | vpu.sdi_setup.u_pin_sync | 1 | 1.21 | 0.00 |  | pass |
| synchronizer | port i2c_sda | core | vpu.sdi_setup.u_pin_sync | 1 | 0.83 | 0.00 |  | pass |
| trace ring | capture | host | vpu.g_trace[0].trace | 8 |  |  |  | pass |
| trace ring | core | host | vpu.g_trace[2].trace | 8 |  |  |  | pass |
| trace ring | memory | host | vpu.g_trace[1].trace | 8 |  |  |  | pass |
| trace ring | output | host | vpu.g_trace[3].trace | 8 |  |  |  | pass |
