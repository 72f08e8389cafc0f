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
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_sync | 2 | 0.97 | 0.05 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.10 | 0.18 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.13 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.32 | 0.18 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.18 | 0.26 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.64 | 0.02 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.16 | 0.25 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.16 | 0.18 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.22 | 0.09 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.38 | 0.41 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.18 | 0.24 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.01 | 0.04 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 0.96 | 0.19 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 0.92 | 0.15 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_sync | 2 | 1.05 | 0.11 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_sync | 2 | 0.92 | 0.14 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_sync | 2 | 1.12 | 0.18 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_sync | 2 | 1.14 | 0.21 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rclear.u_sync | 2 | 0.78 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 0.96 | 0.05 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.06 | 0.08 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.48 | 0.54 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.12 | 0.01 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 0.96 | 0.05 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 0.92 | 0.01 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_sync | 2 | 0.92 | 0.16 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.94 | 0.02 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 1.41 | 0.03 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.06 | 0.09 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.92 | 0.01 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.59 | 0.62 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.92 | 0.01 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 0.79 | 0.01 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.12 | 0.15 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.16 | 0.24 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.93 | 0.02 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.97 | 0.19 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 0.94 | 0.02 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_sync | 2 | 0.96 | 0.05 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_sync | 2 | 1.14 | 0.38 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.12 | 0.20 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.92 | 0.15 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 1.01 | 0.04 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.11 | 0.17 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.92 | 0.01 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 1.11 | 0.33 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 0.91 | 0.12 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.13 | 0.12 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.92 | 0.14 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.96 | 0.02 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_sync | 2 | 0.97 | 0.06 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_sync | 2 | 1.11 | 0.20 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.11 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.41 | 0.17 |  | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[1].bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.44 | 1.50 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[2].bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.18 | 1.27 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[3].bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.72 | 1.99 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[4].bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.61 | 1.97 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[9] | 33 | 3.86 | 0.92 | 7.41 | pass |
| FIFO storage | core | memory | vpu.ring_dn_fifo.g_flops.slots[0] vpu.ring_dn_fifo.g_flops.slots[1] vpu.ring_dn_fifo.g_flops.slots[2] vpu.ring_dn_fifo.g_flops.slots[3] | 11 | 4.53 | 2.46 | 7.41 | pass |
| FIFO storage | core | output | vpu.tb_up_fifo.g_flops.slots[0] vpu.tb_up_fifo.g_flops.slots[1] vpu.tb_up_fifo.g_flops.slots[2] vpu.tb_up_fifo.g_flops.slots[3] | 15 | 4.81 | 2.97 | 13.47 | pass |
| FIFO storage | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[5].bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.63 | 1.81 | 7.41 | pass |
| FIFO storage | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.33 | 1.56 | 7.41 | pass |
| FIFO storage | memory | core | vpu.ring_up_fifo.g_flops.slots[0] vpu.ring_up_fifo.g_flops.slots[1] vpu.ring_up_fifo.g_flops.slots[2] vpu.ring_up_fifo.g_flops.slots[3] | 25 | 4.24 | 2.67 | 7.41 | pass |
| FIFO storage | output | core | vpu.tb_dn_fifo.g_flops.slots[0] vpu.tb_dn_fifo.g_flops.slots[1] vpu.tb_dn_fifo.g_flops.slots[2] vpu.tb_dn_fifo.g_flops.slots[3] | 5 | 3.22 | 1.27 | 13.47 | pass |
| FIFO storage | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[9] | 35 | 3.82 | 1.13 | 7.41 | pass |
| Gray pointer | capture | memory | vpu.capture_fifo.u_wptr_sync | 10 | 1.10 | 0.19 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.13 | 0.22 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.57 | 0.61 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.13 | 0.02 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.35 | 0.38 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wptr_sync | 5 | 1.68 | 0.33 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.20 | 0.29 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.85 | 0.54 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.33 | 0.35 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wptr_sync | 5 | 1.02 | 0.25 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.15 | 0.38 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.14 | 0.20 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.17 | 0.20 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.17 | 0.39 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_dn_fifo.u_wptr_sync | 3 | 0.97 | 0.20 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_up_fifo.u_rptr_sync | 3 | 1.22 | 0.28 | 7.41 | pass |
| Gray pointer | core | output | vpu.tb_dn_fifo.u_rptr_sync | 3 | 1.11 | 0.14 | 13.47 | pass |
| Gray pointer | core | output | vpu.tb_up_fifo.u_wptr_sync | 3 | 1.13 | 0.19 | 13.47 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wptr_sync | 5 | 1.38 | 0.59 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.38 | 0.26 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 0.96 | 0.04 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.58 | 0.62 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.33 | 0.33 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.32 | 0.40 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 0.95 | 0.02 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.18 | 0.28 | 7.41 | pass |
| Gray pointer | memory | capture | vpu.capture_fifo.u_rptr_sync | 10 | 1.10 | 0.33 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.47 | 0.32 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.36 | 0.45 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.27 | 0.34 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.43 | 0.51 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rptr_sync | 5 | 1.33 | 0.31 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.39 | 0.41 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.21 | 0.43 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.38 | 0.61 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rptr_sync | 5 | 1.34 | 0.43 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.60 | 0.84 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.18 | 0.24 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.17 | 0.07 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.20 | 0.28 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_dn_fifo.u_rptr_sync | 3 | 1.33 | 0.21 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_up_fifo.u_wptr_sync | 3 | 1.18 | 0.41 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rptr_sync | 5 | 0.97 | 0.19 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.11 | 0.33 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.12 | 0.20 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rptr_sync | 10 | 0.96 | 0.17 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.16 | 0.24 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.14 | 0.36 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 0.92 | 0.15 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.11 | 0.35 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rptr_sync | 5 | 0.92 | 0.15 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wptr_sync | 11 | 0.94 | 0.17 | 7.41 | pass |
| Gray pointer | output | core | vpu.tb_dn_fifo.u_wptr_sync | 3 | 1.02 | 0.25 | 13.47 | pass |
| Gray pointer | output | core | vpu.tb_up_fifo.u_rptr_sync | 3 | 1.17 | 0.15 | 13.47 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wptr_sync | 5 | 1.20 | 0.42 | 7.41 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rptr_sync | 11 | 1.58 | 0.47 | 7.41 | pass |
| handshake payload | capture | host | vpu.g_slave[0].slave.ack_payload | 33 | 1.48 | 0.70 | 13.47 | pass |
| handshake payload | core | host | vpu.g_slave[2].slave.ack_payload | 33 | 1.34 | 0.56 | 16.67 | pass |
| handshake payload | host | capture | trace request | 398 | 3.65 | 2.74 | 13.47 | pass |
| handshake payload | host | capture | vpu.g_slave[0].slave.ack_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.48 | 0.00 | 13.47 | pass |
| handshake payload | host | capture | vpu.host.payload | 44 | 1.52 | 0.76 | 13.47 | pass |
| handshake payload | host | core | trace request | 398 | 4.16 | 3.40 | 16.67 | pass |
| handshake payload | host | core | vpu.g_slave[2].slave.ack_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.36 | 0.01 | 16.67 | pass |
| handshake payload | host | core | vpu.host.payload | 44 | 1.60 | 0.83 | 16.67 | pass |
| handshake payload | host | memory | trace request | 398 | 3.45 | 2.69 | 7.41 | pass |
| handshake payload | host | memory | vpu.g_trace[1].trace.recorder.domain_flag_TRELLIS_FF_DI_Q_LUT4_D_1_Z_TRELLIS_FF_DI_Q_LUT4_B_A_LUT4_C_Z | 2 | 1.69 | 0.34 | 7.41 | pass |
| handshake payload | host | memory | vpu.host.payload | 44 | 1.86 | 1.09 | 7.41 | pass |
| handshake payload | host | output | trace request | 398 | 3.12 | 2.35 | 13.47 | pass |
| handshake payload | host | output | vpu.g_slave[3].slave.ack_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.10 | 0.00 | 13.47 | pass |
| handshake payload | host | output | vpu.host.payload | 44 | 1.35 | 0.58 | 13.47 | pass |
| handshake payload | memory | host | vpu.g_slave[1].slave.ack_payload | 33 | 1.17 | 0.40 | 7.41 | pass |
| handshake payload | output | host | vpu.g_slave[3].slave.ack_payload | 33 | 1.24 | 0.33 | 13.47 | pass |
| held payload | capture | host | trace record | 36 | 1.65 | 0.74 | 13.47 | pass |
| held payload | core | host | trace record | 36 | 1.37 | 0.59 | 16.67 | pass |
| held payload | memory | host | trace record | 36 | 1.30 | 0.54 | 7.41 | pass |
| held payload | output | host | trace record | 36 | 1.23 | 0.45 | 13.47 | pass |
| reset synchronizer | core | capture | vpu.cap_rst_sync | 2 | 1.84 | 0.03 |  | pass |
| reset synchronizer | host | capture | vpu.cap_rst_sync | 2 | 1.79 | 0.03 |  | pass |
| reset synchronizer | host | core | vpu.core_rst_sync | 2 | 1.86 | 0.00 |  | pass |
| reset synchronizer | host | memory | vpu.mem_rst_sync | 2 | 2.49 | 0.00 |  | pass |
| reset synchronizer | host | output | vpu.out_rst_sync | 2 | 2.03 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_por_sync | 2 | 7.93 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_rst_sync | 2 | 8.90 | 0.03 |  | pass |
| reset synchronizer | pll lock | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 8.19 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_rst_sync | 2 | 7.75 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 8.39 | 0.00 |  | pass |
| reset synchronizer | pll lock | host | vpu.host_rst_sync | 2 | 8.81 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 8.87 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_rst_sync | 2 | 8.88 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 8.09 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_rst_sync | 2 | 7.82 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_por_sync | 2 | 2.76 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_rst_sync | 2 | 3.72 | 0.03 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 3.02 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_rst_sync | 2 | 2.28 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 3.22 | 0.00 |  | pass |
| reset synchronizer | port reset_n | host | vpu.host_rst_sync | 2 | 3.64 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 3.70 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_rst_sync | 2 | 3.71 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 2.92 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_rst_sync | 2 | 2.65 | 0.00 |  | pass |
| synchronizer | capture | core | vpu.control.u_loss.u_presence_sync | 1 | 1.12 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.g_trace[0].trace.host.u_level_sync | 5 | 1.86 | 0.89 |  | pass |
| synchronizer | capture | host | vpu.host.u_ack_sync | 1 | 1.14 | 0.00 |  | pass |
| synchronizer | core | host | vpu.g_trace[2].trace.host.u_level_sync | 5 | 1.65 | 0.74 |  | pass |
| synchronizer | core | host | vpu.host.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.lost_sync | 1 | 2.38 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_slave[0].slave.u_req_sync | 1 | 2.15 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_trace[0].trace.recorder.u_request_sync | 1 | 0.78 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_slave[2].slave.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_trace[2].trace.recorder.u_request_sync | 1 | 0.98 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_slave[1].slave.u_req_sync | 1 | 1.41 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_trace[1].trace.recorder.u_request_sync | 1 | 0.91 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_slave[3].slave.u_req_sync | 1 | 1.34 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_trace[3].trace.recorder.u_request_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.g_trace[1].trace.host.u_level_sync | 5 | 1.19 | 0.42 |  | pass |
| synchronizer | memory | host | vpu.host.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| synchronizer | output | host | vpu.g_trace[3].trace.host.u_level_sync | 5 | 0.94 | 0.16 |  | pass |
| synchronizer | output | host | vpu.host.u_ack_sync | 1 | 1.14 | 0.00 |  | pass |
| synchronizer | port i2c_scl | core | vpu.sdi_setup.u_pin_sync | 1 | 1.78 | 0.00 |  | pass |
| synchronizer | port i2c_sda | core | vpu.sdi_setup.u_pin_sync | 1 | 1.24 | 0.00 |  | pass |
| trace ring | capture | host | vpu.g_trace[0].trace | 8 |  |  |  | pass |
| trace ring | core | host | vpu.g_trace[2].trace | 8 |  |  |  | pass |
| trace ring | memory | host | vpu.g_trace[1].trace | 8 |  |  |  | pass |
| trace ring | output | host | vpu.g_trace[3].trace | 8 |  |  |  | pass |
