| Kind | From | To | Destination or source | Bits | Max delay (ns) | Skew (ns) | Bound (ns) | Result |
|---|---|---|---|---|---|---|---|---|
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_sync | 2 | 0.97 | 0.06 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.01 | 0.07 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].g_bridge.bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.13 | 0.16 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.u_rclear.u_sync | 2 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].g_bridge.bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.13 | 0.21 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.22 | 0.24 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.31 | 0.18 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.52 | 0.60 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.12 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.12 | 0.20 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.06 | 0.08 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 0.92 | 0.14 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_sync | 2 | 0.92 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_sync | 2 | 1.11 | 0.12 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_sync | 2 | 1.15 | 0.16 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_sync | 2 | 1.11 | 0.19 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.45 | 0.12 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.11 | 0.15 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.20 | 0.28 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.20 | 0.07 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_sync | 2 | 0.96 | 0.03 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 0.92 | 0.14 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.11 | 0.20 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.27 | 0.31 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_sync | 2 | 0.94 | 0.02 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.91 | 0.13 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].g_bridge.bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 1.11 | 0.15 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.91 | 0.13 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].g_bridge.bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.97 | 0.07 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.92 | 0.15 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.97 | 0.05 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 0.99 | 0.05 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.14 | 0.22 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.17 | 0.20 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 1.10 | 0.34 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.20 | 0.01 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_sync | 2 | 0.92 | 0.15 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_sync | 2 | 1.12 | 0.15 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.97 | 0.05 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 1.27 | 0.33 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.92 | 0.15 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 1.19 | 0.09 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 0.96 | 0.04 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.12 | 0.16 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.96 | 0.05 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_sync | 2 | 1.19 | 0.15 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_sync | 2 | 0.96 | 0.04 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.02 | 0.11 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 0.91 | 0.00 |  | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.44 | 1.60 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.20 | 1.31 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.31 | 1.35 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[9] | 33 | 3.97 | 1.14 | 7.41 | pass |
| FIFO storage | core | memory | vpu.ring_dn_fifo.g_flops.slots[0] vpu.ring_dn_fifo.g_flops.slots[1] vpu.ring_dn_fifo.g_flops.slots[2] vpu.ring_dn_fifo.g_flops.slots[3] | 11 | 3.44 | 1.40 | 7.41 | pass |
| FIFO storage | core | output | vpu.tb_up_fifo.g_flops.slots[0] vpu.tb_up_fifo.g_flops.slots[1] vpu.tb_up_fifo.g_flops.slots[2] vpu.tb_up_fifo.g_flops.slots[3] | 15 | 4.61 | 2.62 | 13.47 | pass |
| FIFO storage | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.68 | 1.86 | 7.41 | pass |
| FIFO storage | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.83 | 1.87 | 7.41 | pass |
| FIFO storage | memory | core | vpu.ring_up_fifo.g_flops.slots[0] vpu.ring_up_fifo.g_flops.slots[1] vpu.ring_up_fifo.g_flops.slots[2] vpu.ring_up_fifo.g_flops.slots[3] | 25 | 4.78 | 3.03 | 7.41 | pass |
| FIFO storage | output | core | vpu.tb_dn_fifo.g_flops.slots[0] vpu.tb_dn_fifo.g_flops.slots[1] vpu.tb_dn_fifo.g_flops.slots[2] vpu.tb_dn_fifo.g_flops.slots[3] | 5 | 3.59 | 1.52 | 13.47 | pass |
| FIFO storage | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[9] | 35 | 4.06 | 1.35 | 7.41 | pass |
| Gray pointer | capture | memory | vpu.capture_fifo.u_wptr_sync | 10 | 1.17 | 0.41 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.u_wptr_sync | 5 | 1.14 | 0.16 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].g_bridge.bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.21 | 0.45 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.u_wptr_sync | 5 | 1.19 | 0.27 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].g_bridge.bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.37 | 0.45 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.u_wptr_sync | 5 | 1.66 | 0.74 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.25 | 0.28 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.31 | 0.54 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.22 | 0.43 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.14 | 0.37 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.43 | 0.29 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.43 | 0.45 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_dn_fifo.u_wptr_sync | 3 | 1.11 | 0.15 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_up_fifo.u_rptr_sync | 3 | 1.33 | 0.18 | 7.41 | pass |
| Gray pointer | core | output | vpu.tb_dn_fifo.u_rptr_sync | 3 | 1.16 | 0.24 | 13.47 | pass |
| Gray pointer | core | output | vpu.tb_up_fifo.u_wptr_sync | 3 | 1.13 | 0.01 | 13.47 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.u_wptr_sync | 5 | 1.15 | 0.21 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.20 | 0.29 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.g_write.ack_fifo.u_rptr_sync | 3 | 0.96 | 0.04 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.31 | 0.40 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.36 | 0.40 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.23 | 0.47 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.38 | 0.27 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.36 | 0.57 | 7.41 | pass |
| Gray pointer | memory | capture | vpu.capture_fifo.u_rptr_sync | 10 | 0.99 | 0.23 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.u_rptr_sync | 5 | 1.20 | 0.23 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].g_bridge.bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.21 | 0.36 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.u_rptr_sync | 5 | 1.11 | 0.19 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].g_bridge.bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.37 | 0.34 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.u_rptr_sync | 5 | 1.27 | 0.15 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.34 | 0.42 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.38 | 0.61 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.43 | 0.52 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.12 | 0.35 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 0.91 | 0.14 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.33 | 0.55 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_dn_fifo.u_rptr_sync | 3 | 1.14 | 0.08 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_up_fifo.u_wptr_sync | 3 | 1.35 | 0.44 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.u_rptr_sync | 5 | 1.55 | 0.38 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.34 | 0.43 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.15 | 0.04 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.20 | 0.28 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.32 | 0.38 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.19 | 0.41 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.12 | 0.15 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.23 | 0.32 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rptr_sync | 5 | 1.10 | 0.17 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wptr_sync | 11 | 1.02 | 0.23 | 7.41 | pass |
| Gray pointer | output | core | vpu.tb_dn_fifo.u_wptr_sync | 3 | 1.13 | 0.15 | 13.47 | pass |
| Gray pointer | output | core | vpu.tb_up_fifo.u_rptr_sync | 3 | 1.18 | 0.25 | 13.47 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wptr_sync | 5 | 1.18 | 0.26 | 7.41 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rptr_sync | 11 | 1.25 | 0.40 | 7.41 | pass |
| handshake payload | capture | host | vpu.g_slave[0].slave.ack_payload | 33 | 1.40 | 0.64 | 13.47 | pass |
| handshake payload | core | host | vpu.g_slave[2].slave.ack_payload | 33 | 1.41 | 0.63 | 16.67 | pass |
| handshake payload | host | capture | vpu.g_slave[0].slave.ack_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.27 | 0.00 | 13.47 | pass |
| handshake payload | host | capture | vpu.host.payload | 44 | 1.41 | 0.65 | 13.47 | pass |
| handshake payload | host | core | vpu.g_slave[2].slave.ack_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.82 | 0.19 | 16.67 | pass |
| handshake payload | host | core | vpu.host.payload | 44 | 1.25 | 0.48 | 16.67 | pass |
| handshake payload | host | memory | vpu.g_slave[1].slave.ack_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.45 | 0.00 | 7.41 | pass |
| handshake payload | host | memory | vpu.host.payload | 44 | 1.62 | 0.71 | 7.41 | pass |
| handshake payload | host | output | vpu.g_slave[3].slave.u_req_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z | 2 | 1.24 | 0.00 | 13.47 | pass |
| handshake payload | host | output | vpu.host.payload | 44 | 1.20 | 0.44 | 13.47 | pass |
| handshake payload | memory | host | vpu.g_slave[1].slave.ack_payload | 33 | 1.61 | 0.70 | 7.41 | pass |
| handshake payload | output | host | vpu.g_slave[3].slave.ack_payload | 33 | 1.38 | 0.61 | 13.47 | pass |
| reset synchronizer | core | capture | vpu.cap_rst_sync | 2 | 2.72 | 0.00 |  | pass |
| reset synchronizer | host | capture | vpu.cap_rst_sync | 2 | 1.57 | 0.00 |  | pass |
| reset synchronizer | host | core | vpu.core_rst_sync | 2 | 1.32 | 0.00 |  | pass |
| reset synchronizer | host | memory | vpu.mem_rst_sync | 2 | 1.78 | 0.00 |  | pass |
| reset synchronizer | host | output | vpu.out_rst_sync | 2 | 1.40 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_por_sync | 2 | 6.18 | 0.02 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_rst_sync | 2 | 6.95 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_rst_sync | 2 | 5.40 | 0.00 |  | pass |
| reset synchronizer | pll lock | host | vpu.host_rst_sync | 2 | 5.31 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_rst_sync | 2 | 6.21 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_rst_sync | 2 | 5.46 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_por_sync | 2 | 4.22 | 0.02 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_rst_sync | 2 | 4.99 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_rst_sync | 2 | 3.30 | 0.00 |  | pass |
| reset synchronizer | port reset_n | host | vpu.host_rst_sync | 2 | 3.35 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_rst_sync | 2 | 4.25 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_rst_sync | 2 | 3.36 | 0.00 |  | pass |
| synchronizer | capture | core | vpu.control.u_loss.u_presence_sync | 1 | 0.79 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.host.u_ack_sync | 1 | 0.93 | 0.00 |  | pass |
| synchronizer | core | host | vpu.host.u_ack_sync | 1 | 0.78 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.lost_sync | 1 | 1.41 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_slave[0].slave.u_req_sync | 1 | 1.20 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_slave[2].slave.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_slave[1].slave.u_req_sync | 1 | 1.17 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_slave[3].slave.u_req_sync | 1 | 0.94 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.host.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| synchronizer | output | host | vpu.host.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
