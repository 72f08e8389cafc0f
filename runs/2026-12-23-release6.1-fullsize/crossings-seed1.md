| Kind | From | To | Destination or source | Bits | Max delay (ns) | Skew (ns) | Bound (ns) | Result |
|---|---|---|---|---|---|---|---|---|
| FIFO RAM | capture | memory | vpu.capture_fifo.g_ram | 1 |  |  |  | pass |
| FIFO RAM | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.g_ram | 1 |  |  |  | pass |
| FIFO RAM | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.g_ram | 1 |  |  |  | pass |
| FIFO RAM | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.g_ram | 1 |  |  |  | pass |
| FIFO RAM | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.g_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.g_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.g_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.g_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.g_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.g_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.g_ram | 1 |  |  |  | pass |
| FIFO RAM | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.g_ram | 2 |  |  |  | pass |
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.18 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.13 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 0.99 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.34 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.04 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 1.10 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.27 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.06 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.31 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 1.06 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 1.16 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_req_sync | 1 | 0.98 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_ack_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_req_sync | 1 | 1.33 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_ack_sync | 1 | 1.27 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_req_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_ack_sync | 1 | 1.21 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_req_sync | 1 | 1.35 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.13 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.10 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.10 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 0.79 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 1.01 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 1.01 | 0.00 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.76 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.93 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 1.23 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.20 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 0.93 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.16 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 1.38 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 0.99 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_ack_sync | 1 | 1.13 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 1.18 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.99 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.98 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 1.13 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 1.13 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.16 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_req_sync | 1 | 1.16 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_req_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.18 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO storage | core | memory | rtl/cdc/vpu_dcfifo.sv:322 | 222 | 4.82 | 2.73 | 7.41 | pass |
| FIFO storage | core | output | rtl/cdc/vpu_dcfifo.sv:322 | 15 | 5.15 | 3.22 | 13.47 | pass |
| FIFO storage | host | memory | rtl/cdc/vpu_dcfifo.sv:322 | 104 | 4.53 | 1.71 | 7.41 | pass |
| FIFO storage | memory | core | rtl/cdc/vpu_dcfifo.sv:322 | 27 | 4.26 | 2.47 | 7.41 | pass |
| FIFO storage | memory | host | rtl/cdc/vpu_dcfifo.sv:322 | 2 | 2.22 | 0.21 | 7.41 | pass |
| FIFO storage | output | core | rtl/cdc/vpu_dcfifo.sv:322 | 6 | 2.76 | 0.92 | 13.47 | pass |
| FIFO storage | output | memory | rtl/cdc/vpu_dcfifo.sv:322 | 35 | 4.10 | 1.04 | 7.41 | pass |
| Gray code | capture | host | vpu.g_trace[0].trace.host.u_code_sync | 4 | 1.17 | 0.39 | 13.47 | pass |
| Gray code | core | host | vpu.g_trace[2].trace.host.u_code_sync | 4 | 0.94 | 0.16 | 16.67 | pass |
| Gray code | memory | host | vpu.g_trace[1].trace.host.u_code_sync | 4 | 0.93 | 0.17 | 7.41 | pass |
| Gray code | output | host | vpu.g_trace[3].trace.host.u_code_sync | 4 | 1.11 | 0.34 | 13.47 | pass |
| Gray pointer | capture | memory | vpu.capture_fifo.u_wptr_sync | 10 | 1.12 | 0.35 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wptr_sync | 5 | 0.92 | 0.15 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.19 | 0.43 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.37 | 0.40 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.32 | 0.53 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wptr_sync | 5 | 1.13 | 0.19 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.19 | 0.28 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 0.97 | 0.05 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.19 | 0.28 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wptr_sync | 5 | 1.22 | 0.31 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.41 | 0.49 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.32 | 0.19 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.34 | 0.18 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.61 | 0.64 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_dn_fifo.u_wptr_sync | 3 | 1.10 | 0.15 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_up_fifo.u_rptr_sync | 3 | 1.33 | 0.38 | 7.41 | pass |
| Gray pointer | core | output | vpu.tb_dn_fifo.u_rptr_sync | 3 | 1.19 | 0.02 | 13.47 | pass |
| Gray pointer | core | output | vpu.tb_up_fifo.u_wptr_sync | 3 | 1.16 | 0.24 | 13.47 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wptr_sync | 5 | 1.61 | 0.68 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.40 | 0.48 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.12 | 0.19 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.38 | 0.60 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.13 | 0.16 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.60 | 0.68 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.40 | 0.24 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.70 | 0.32 | 7.41 | pass |
| Gray pointer | memory | capture | vpu.capture_fifo.u_rptr_sync | 10 | 0.94 | 0.17 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.38 | 0.37 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.38 | 0.44 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.18 | 0.24 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.34 | 0.42 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rptr_sync | 5 | 1.47 | 0.27 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.33 | 0.42 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.42 | 0.45 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.53 | 0.56 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rptr_sync | 5 | 1.17 | 0.39 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.35 | 0.44 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.14 | 0.22 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 0.96 | 0.04 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.36 | 0.45 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_dn_fifo.u_rptr_sync | 3 | 1.19 | 0.19 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_up_fifo.u_wptr_sync | 3 | 1.16 | 0.39 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rptr_sync | 5 | 1.36 | 0.44 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.34 | 0.18 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.21 | 0.15 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.33 | 0.36 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.22 | 0.25 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.23 | 0.32 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.12 | 0.35 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.38 | 0.44 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rptr_sync | 5 | 1.20 | 0.26 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wptr_sync | 11 | 1.28 | 0.51 | 7.41 | pass |
| Gray pointer | output | core | vpu.tb_dn_fifo.u_wptr_sync | 3 | 1.19 | 0.08 | 13.47 | pass |
| Gray pointer | output | core | vpu.tb_up_fifo.u_rptr_sync | 3 | 1.19 | 0.02 | 13.47 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wptr_sync | 5 | 1.64 | 0.41 | 7.41 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rptr_sync | 11 | 1.48 | 0.42 | 7.41 | pass |
| register payload | capture | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 2.26 | 0.89 | 13.47 | pass |
| register payload | core | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 1.41 | 0.65 | 16.67 | pass |
| register payload | host | capture | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.55 | 0.32 | 13.47 | pass |
| register payload | host | capture | rtl/host/vpu_reg_slave.sv:97 | 45 | 2.13 | 0.98 | 13.47 | pass |
| register payload | host | core | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.57 | 0.00 | 16.67 | pass |
| register payload | host | core | rtl/host/vpu_reg_slave.sv:97 | 45 | 1.45 | 0.68 | 16.67 | pass |
| register payload | host | memory | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.40 | 0.00 | 7.41 | pass |
| register payload | host | memory | rtl/host/vpu_reg_slave.sv:97 | 45 | 2.20 | 1.23 | 7.41 | pass |
| register payload | host | output | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.29 | 0.00 | 13.47 | pass |
| register payload | host | output | rtl/host/vpu_reg_slave.sv:97 | 45 | 1.85 | 1.08 | 13.47 | pass |
| register payload | memory | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 2.07 | 0.94 | 7.41 | pass |
| register payload | output | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 1.61 | 0.85 | 13.47 | pass |
| reset synchronizer | core | capture | vpu.cap_rst_sync | 2 | 1.90 | 0.00 |  | pass |
| reset synchronizer | host | capture | vpu.cap_count_rst_sync | 2 | 1.83 | 0.00 |  | pass |
| reset synchronizer | host | capture | vpu.cap_rst_sync | 2 | 2.72 | 0.00 |  | pass |
| reset synchronizer | host | core | vpu.core_rst_sync | 2 | 2.40 | 0.00 |  | pass |
| reset synchronizer | host | memory | vpu.mem_rst_sync | 2 | 2.67 | 0.21 |  | pass |
| reset synchronizer | host | output | vpu.out_rst_sync | 2 | 2.23 | 0.19 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_count_rst_sync | 2 | 7.99 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_por_sync | 2 | 7.42 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_rst_sync | 2 | 8.67 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 7.22 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_por_sync | 2 | 7.84 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_rst_sync | 2 | 7.01 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 6.76 | 0.00 |  | pass |
| reset synchronizer | pll lock | host | vpu.host_rst_sync | 2 | 8.34 | 0.27 |  | pass |
| reset synchronizer | pll lock | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 7.20 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_por_b_sync | 2 | 7.80 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_por_sync | 2 | 7.21 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_rst_sync | 2 | 8.33 | 0.21 |  | pass |
| reset synchronizer | pll lock | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 7.44 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_por_sync | 2 | 7.67 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_rst_sync | 2 | 7.78 | 0.19 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_count_rst_sync | 2 | 4.65 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_por_sync | 2 | 4.08 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_rst_sync | 2 | 5.33 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 3.88 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_por_sync | 2 | 4.50 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_rst_sync | 2 | 3.88 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 3.42 | 0.00 |  | pass |
| reset synchronizer | port reset_n | host | vpu.host_rst_sync | 2 | 5.00 | 0.27 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 3.86 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_por_b_sync | 2 | 4.46 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_por_sync | 2 | 3.87 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_rst_sync | 2 | 5.00 | 0.21 |  | pass |
| reset synchronizer | port reset_n | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 4.10 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_por_sync | 2 | 4.33 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_rst_sync | 2 | 4.44 | 0.19 |  | pass |
| synchronizer | capture | core | vpu.control.u_loss.u_presence_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.g_trace[0].trace.host.u_heartbeat_sync | 1 | 0.76 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.host.u_ack_sync | 1 | 1.37 | 0.00 |  | pass |
| synchronizer | core | host | vpu.g_trace[2].trace.host.u_heartbeat_sync | 1 | 0.91 | 0.00 |  | pass |
| synchronizer | core | host | vpu.host.u_ack_sync | 1 | 0.76 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.lost_sync | 1 | 2.34 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.stale_sync | 1 | 1.57 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_slave[0].slave.u_req_sync | 1 | 1.16 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_trace[0].trace.recorder.u_clock_stop_sync | 1 | 1.37 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_trace[0].trace.recorder.u_request_sync | 1 | 0.94 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_slave[2].slave.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_trace[2].trace.recorder.u_clock_stop_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_trace[2].trace.recorder.u_request_sync | 1 | 0.94 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_slave[1].slave.u_req_sync | 1 | 1.35 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_trace[1].trace.recorder.u_clock_stop_sync | 1 | 1.10 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_trace[1].trace.recorder.u_request_sync | 1 | 1.12 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_slave[3].slave.u_req_sync | 1 | 1.59 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_trace[3].trace.recorder.u_clock_stop_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_trace[3].trace.recorder.u_request_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.g_trace[1].trace.host.u_heartbeat_sync | 1 | 0.96 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.host.u_ack_sync | 1 | 1.01 | 0.00 |  | pass |
| synchronizer | output | host | vpu.g_trace[3].trace.host.u_heartbeat_sync | 1 | 0.76 | 0.00 |  | pass |
| synchronizer | output | host | vpu.host.u_ack_sync | 1 | 1.16 | 0.00 |  | pass |
| synchronizer | port i2c_scl | core | vpu.sdi_setup.u_pin_sync | 1 | 3.33 | 0.00 |  | pass |
| synchronizer | port i2c_sda | core | vpu.sdi_setup.u_pin_sync | 1 | 3.16 | 0.00 |  | pass |
| trace payload | capture | host | rtl/trace/trace_record.sv:22 | 37 | 1.69 | 0.92 | 13.47 | pass |
| trace payload | core | host | rtl/trace/trace_record.sv:22 | 37 | 1.36 | 0.58 | 16.67 | pass |
| trace payload | host | capture | rtl/trace/trace_request.sv:18 | 398 | 4.07 | 3.31 | 13.47 | pass |
| trace payload | host | core | rtl/trace/trace_request.sv:18 | 398 | 3.71 | 2.94 | 16.67 | pass |
| trace payload | host | memory | rtl/trace/trace_request.sv:18 | 398 | 4.43 | 3.67 | 7.41 | pass |
| trace payload | host | output | rtl/trace/trace_request.sv:18 | 398 | 3.73 | 2.96 | 13.47 | pass |
| trace payload | memory | host | rtl/trace/trace_record.sv:22 | 37 | 1.70 | 0.79 | 7.41 | pass |
| trace payload | output | host | rtl/trace/trace_record.sv:22 | 37 | 1.47 | 0.69 | 13.47 | pass |
| trace ring | capture | host | vpu.g_trace[0].trace.host | 8 |  |  |  | pass |
| trace ring | core | host | vpu.g_trace[2].trace.host | 8 |  |  |  | pass |
| trace ring | memory | host | vpu.g_trace[1].trace.host | 8 |  |  |  | pass |
| trace ring | output | host | vpu.g_trace[3].trace.host | 8 |  |  |  | pass |

0 marked flops were merged with a flop of another block.

