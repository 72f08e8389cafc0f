| Kind | From | To | Destination or source | Bits | Max delay (ns) | Skew (ns) | Bound (ns) | Result |
|---|---|---|---|---|---|---|---|---|
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_sync | 2 | 1.10 | 0.15 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.12 | 0.20 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].g_bridge.bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 0.92 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.10 | 0.17 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].g_bridge.bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.11 | 0.32 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.12 | 0.21 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.12 | 0.01 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.13 | 0.20 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.13 | 0.23 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.14 | 0.20 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.06 | 0.09 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.12 | 0.35 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_sync | 2 | 0.99 | 0.08 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_sync | 2 | 1.12 | 0.34 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_sync | 2 | 1.06 | 0.11 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_sync | 2 | 0.97 | 0.12 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.34 | 0.56 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.12 | 0.15 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.13 | 0.02 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.36 | 0.40 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_sync | 2 | 1.15 | 0.01 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.17 | 0.39 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_sync | 2 | 1.28 | 0.12 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_sync | 2 | 1.32 | 0.08 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_sync | 2 | 1.20 | 0.22 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.92 | 0.14 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].g_bridge.bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.11 | 0.32 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].g_bridge.bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.97 | 0.19 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.12 | 0.35 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 1.27 | 0.11 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 0.98 | 0.20 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.61 | 0.69 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.02 | 0.11 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 1.12 | 0.34 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.06 | 0.09 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_sync | 2 | 0.78 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_sync | 2 | 1.10 | 0.18 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.93 | 0.01 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 1.15 | 0.10 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.01 | 0.09 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_sync | 2 | 1.14 | 0.23 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.96 | 0.05 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_sync | 2 | 1.12 | 0.14 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_sync | 2 | 1.11 | 0.14 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_sync | 2 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_sync | 2 | 0.97 | 0.04 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_sync | 2 | 1.13 | 0.21 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_sync | 2 | 1.12 | 0.20 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_sync | 2 | 0.96 | 0.04 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_sync | 2 | 1.10 | 0.13 |  | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.18 | 1.38 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.g_flops.slots[9] | 42 | 4.32 | 1.43 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.49 | 1.41 | 7.41 | pass |
| FIFO storage | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[1].bridge.cmd_fifo.g_flops.slots[9] | 33 | 3.98 | 1.06 | 7.41 | pass |
| FIFO storage | core | memory | vpu.ring_dn_fifo.g_flops.slots[0] vpu.ring_dn_fifo.g_flops.slots[1] vpu.ring_dn_fifo.g_flops.slots[2] vpu.ring_dn_fifo.g_flops.slots[3] | 11 | 3.74 | 1.72 | 7.41 | pass |
| FIFO storage | core | output | vpu.tb_up_fifo.g_flops.slots[0] vpu.tb_up_fifo.g_flops.slots[1] vpu.tb_up_fifo.g_flops.slots[2] vpu.tb_up_fifo.g_flops.slots[3] | 15 | 4.44 | 2.65 | 13.47 | pass |
| FIFO storage | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.70 | 1.84 | 7.41 | pass |
| FIFO storage | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[2].bridge.cmd_fifo.g_flops.slots[9] | 52 | 4.21 | 1.36 | 7.41 | pass |
| FIFO storage | memory | core | vpu.ring_up_fifo.g_flops.slots[0] vpu.ring_up_fifo.g_flops.slots[1] vpu.ring_up_fifo.g_flops.slots[2] vpu.ring_up_fifo.g_flops.slots[3] | 25 | 4.65 | 2.97 | 7.41 | pass |
| FIFO storage | output | core | vpu.tb_dn_fifo.g_flops.slots[0] vpu.tb_dn_fifo.g_flops.slots[1] vpu.tb_dn_fifo.g_flops.slots[2] vpu.tb_dn_fifo.g_flops.slots[3] | 5 | 3.12 | 1.40 | 13.47 | pass |
| FIFO storage | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[0] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[10] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[11] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[12] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[13] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[14] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[15] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[1] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[2] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[3] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[4] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[5] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[6] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[7] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[8] vpu.g_bridge_b[0].bridge.cmd_fifo.g_flops.slots[9] | 35 | 4.15 | 1.23 | 7.41 | pass |
| Gray pointer | capture | memory | vpu.capture_fifo.u_wptr_sync | 10 | 1.25 | 0.12 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.u_wptr_sync | 5 | 1.34 | 0.42 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].g_bridge.bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.43 | 0.66 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.u_wptr_sync | 5 | 1.24 | 0.27 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].g_bridge.bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.31 | 0.52 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.u_wptr_sync | 5 | 1.31 | 0.40 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.28 | 0.42 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.11 | 0.12 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].g_bridge.bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.14 | 0.38 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.14 | 0.20 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.14 | 0.21 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.40 | 0.28 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_dn_fifo.u_wptr_sync | 3 | 1.11 | 0.14 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_up_fifo.u_rptr_sync | 3 | 1.00 | 0.08 | 7.41 | pass |
| Gray pointer | core | output | vpu.tb_dn_fifo.u_rptr_sync | 3 | 1.37 | 0.45 | 13.47 | pass |
| Gray pointer | core | output | vpu.tb_up_fifo.u_wptr_sync | 3 | 1.11 | 0.19 | 13.47 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.u_wptr_sync | 5 | 1.18 | 0.12 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.16 | 0.39 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.39 | 0.05 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].g_bridge.bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.18 | 0.40 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.12 | 0.21 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.39 | 0.60 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.18 | 0.07 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.38 | 0.61 | 7.41 | pass |
| Gray pointer | memory | capture | vpu.capture_fifo.u_rptr_sync | 10 | 1.13 | 0.35 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].g_bridge.bridge.cmd_fifo.u_rptr_sync | 5 | 1.11 | 0.19 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].g_bridge.bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.22 | 0.31 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].g_bridge.bridge.cmd_fifo.u_rptr_sync | 5 | 1.19 | 0.26 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].g_bridge.bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.42 | 0.48 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.cmd_fifo.u_rptr_sync | 5 | 1.34 | 0.37 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.15 | 0.39 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.g_write.ack_fifo.u_wptr_sync | 3 | 0.97 | 0.06 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].g_bridge.bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.38 | 0.46 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rptr_sync | 5 | 0.98 | 0.05 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.12 | 0.14 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.33 | 0.42 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_dn_fifo.u_rptr_sync | 3 | 1.14 | 0.38 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_up_fifo.u_wptr_sync | 3 | 1.13 | 0.01 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.cmd_fifo.u_rptr_sync | 5 | 1.36 | 0.24 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.21 | 0.27 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.25 | 0.19 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].g_bridge.bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.15 | 0.23 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.12 | 0.18 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.13 | 0.35 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.18 | 0.25 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.37 | 0.46 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rptr_sync | 5 | 1.14 | 0.37 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wptr_sync | 11 | 1.15 | 0.37 | 7.41 | pass |
| Gray pointer | output | core | vpu.tb_dn_fifo.u_wptr_sync | 3 | 0.98 | 0.01 | 13.47 | pass |
| Gray pointer | output | core | vpu.tb_up_fifo.u_rptr_sync | 3 | 1.37 | 0.20 | 13.47 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wptr_sync | 5 | 1.17 | 0.39 | 7.41 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rptr_sync | 11 | 1.32 | 0.41 | 7.41 | pass |
| handshake payload | capture | host | vpu.g_slave[0].slave.ack_payload | 33 | 1.38 | 0.47 | 13.47 | pass |
| handshake payload | core | host | vpu.g_slave[2].slave.ack_payload | 33 | 1.40 | 0.64 | 16.67 | pass |
| handshake payload | host | capture | vpu.g_slave[0].slave.ack_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.37 | 0.00 | 13.47 | pass |
| handshake payload | host | capture | vpu.host.payload | 44 | 1.57 | 0.66 | 13.47 | pass |
| handshake payload | host | core | vpu.g_slave[2].slave.ack_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.41 | 0.19 | 16.67 | pass |
| handshake payload | host | core | vpu.host.payload | 44 | 1.41 | 0.64 | 16.67 | pass |
| handshake payload | host | memory | vpu.g_slave[1].slave.ack_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_A_LUT4_C_Z | 2 | 1.08 | 0.00 | 7.41 | pass |
| handshake payload | host | memory | vpu.host.payload | 44 | 1.79 | 0.88 | 7.41 | pass |
| handshake payload | host | output | vpu.g_slave[3].slave.u_req_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z | 2 | 1.25 | 0.00 | 13.47 | pass |
| handshake payload | host | output | vpu.host.payload | 44 | 1.32 | 0.56 | 13.47 | pass |
| handshake payload | memory | host | vpu.g_slave[1].slave.ack_payload | 33 | 1.65 | 0.70 | 7.41 | pass |
| handshake payload | output | host | vpu.g_slave[3].slave.ack_payload | 33 | 1.37 | 0.60 | 13.47 | pass |
| reset synchronizer | core | capture | vpu.cap_rst_sync | 2 | 2.53 | 0.00 |  | pass |
| reset synchronizer | host | capture | vpu.cap_rst_sync | 2 | 1.57 | 0.00 |  | pass |
| reset synchronizer | host | core | vpu.core_rst_sync | 2 | 1.20 | 0.00 |  | pass |
| reset synchronizer | host | memory | vpu.mem_rst_sync | 2 | 1.17 | 0.00 |  | pass |
| reset synchronizer | host | output | vpu.out_rst_sync | 2 | 1.23 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_por_sync | 2 | 6.13 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_rst_sync | 2 | 6.48 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_rst_sync | 2 | 5.57 | 0.00 |  | pass |
| reset synchronizer | pll lock | host | vpu.host_rst_sync | 2 | 6.11 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_rst_sync | 2 | 6.22 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_rst_sync | 2 | 5.53 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_por_sync | 2 | 3.71 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_rst_sync | 2 | 4.06 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_rst_sync | 2 | 3.59 | 0.00 |  | pass |
| reset synchronizer | port reset_n | host | vpu.host_rst_sync | 2 | 3.69 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_rst_sync | 2 | 3.80 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_rst_sync | 2 | 3.53 | 0.00 |  | pass |
| synchronizer | capture | core | vpu.control.u_loss.u_presence_sync | 1 | 0.94 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.host.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | core | host | vpu.host.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.lost_sync | 1 | 1.65 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_slave[0].slave.u_req_sync | 1 | 1.26 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_slave[2].slave.u_req_sync | 1 | 0.93 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_slave[1].slave.u_req_sync | 1 | 0.76 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_slave[3].slave.u_req_sync | 1 | 1.23 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.host.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | output | host | vpu.host.u_ack_sync | 1 | 1.13 | 0.00 |  | pass |
