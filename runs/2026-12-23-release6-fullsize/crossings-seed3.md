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
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_req_sync | 1 | 0.98 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.55 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.18 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.06 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 0.98 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 1.43 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 1.41 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 1.02 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 1.13 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.93 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.16 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 1.10 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 1.35 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 1.15 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_req_sync | 1 | 1.06 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_ack_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_req_sync | 1 | 0.76 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_ack_sync | 1 | 1.01 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_ack_sync | 1 | 1.36 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_req_sync | 1 | 1.36 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.00 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 1.37 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 1.18 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 1.16 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.16 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.98 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 1.47 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 1.43 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 1.42 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_ack_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.38 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.21 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 1.00 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 0.93 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.10 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.32 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 1.03 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_ack_sync | 1 | 1.10 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_req_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_req_sync | 1 | 1.18 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.02 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.76 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 1.20 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 1.16 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 1.37 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 0.76 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 0.99 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 1.38 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.13 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.23 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_ack_sync | 1 | 0.76 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_req_sync | 1 | 1.25 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_req_sync | 1 | 1.18 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.03 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.02 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.10 | 0.00 |  | pass |
| FIFO storage | core | memory | rtl/cdc/vpu_dcfifo.sv:322 | 222 | 4.36 | 2.35 | 7.41 | pass |
| FIFO storage | core | output | rtl/cdc/vpu_dcfifo.sv:322 | 15 | 4.91 | 3.03 | 13.47 | pass |
| FIFO storage | host | memory | rtl/cdc/vpu_dcfifo.sv:322 | 104 | 4.53 | 1.65 | 7.41 | pass |
| FIFO storage | memory | core | rtl/cdc/vpu_dcfifo.sv:322 | 27 | 4.39 | 2.62 | 7.41 | pass |
| FIFO storage | memory | host | rtl/cdc/vpu_dcfifo.sv:322 | 2 | 2.16 | 0.13 | 7.41 | pass |
| FIFO storage | output | core | rtl/cdc/vpu_dcfifo.sv:322 | 6 | 3.28 | 1.14 | 13.47 | pass |
| FIFO storage | output | memory | rtl/cdc/vpu_dcfifo.sv:322 | 35 | 3.95 | 0.91 | 7.41 | pass |
| Gray code | capture | host | vpu.g_trace[0].trace.host.u_code_sync | 4 | 0.94 | 0.18 | 13.47 | pass |
| Gray code | core | host | vpu.g_trace[2].trace.host.u_code_sync | 4 | 0.96 | 0.18 | 16.67 | pass |
| Gray code | memory | host | vpu.g_trace[1].trace.host.u_code_sync | 4 | 0.94 | 0.16 | 7.41 | pass |
| Gray code | output | host | vpu.g_trace[3].trace.host.u_code_sync | 4 | 1.16 | 0.20 | 13.47 | pass |
| Gray pointer | capture | memory | vpu.capture_fifo.u_wptr_sync | 10 | 1.38 | 0.37 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.54 | 0.57 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.34 | 0.42 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.17 | 0.40 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.17 | 0.40 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wptr_sync | 5 | 1.18 | 0.41 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.19 | 0.27 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.26 | 0.27 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.18 | 0.27 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wptr_sync | 5 | 1.15 | 0.18 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.18 | 0.25 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.39 | 0.18 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.15 | 0.21 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.53 | 0.57 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_dn_fifo.u_wptr_sync | 3 | 1.13 | 0.16 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_up_fifo.u_rptr_sync | 3 | 1.12 | 0.33 | 7.41 | pass |
| Gray pointer | core | output | vpu.tb_dn_fifo.u_rptr_sync | 3 | 1.14 | 0.14 | 13.47 | pass |
| Gray pointer | core | output | vpu.tb_up_fifo.u_wptr_sync | 3 | 1.27 | 0.21 | 13.47 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wptr_sync | 5 | 1.41 | 0.40 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.37 | 0.60 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.36 | 0.31 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.17 | 0.25 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.33 | 0.42 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.62 | 0.66 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.43 | 0.42 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.38 | 0.37 | 7.41 | pass |
| Gray pointer | memory | capture | vpu.capture_fifo.u_rptr_sync | 10 | 1.18 | 0.24 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rptr_sync | 5 | 0.94 | 0.16 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.42 | 0.50 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.36 | 0.33 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.22 | 0.30 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rptr_sync | 5 | 1.34 | 0.36 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.18 | 0.41 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.20 | 0.42 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.56 | 0.64 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rptr_sync | 5 | 1.36 | 0.45 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.30 | 0.33 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.18 | 0.24 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.17 | 0.25 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.36 | 0.29 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_dn_fifo.u_rptr_sync | 3 | 0.97 | 0.05 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_up_fifo.u_wptr_sync | 3 | 1.38 | 0.26 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rptr_sync | 5 | 1.34 | 0.35 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.33 | 0.56 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 0.92 | 0.14 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.15 | 0.38 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.64 | 0.50 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.43 | 0.49 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.12 | 0.20 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.39 | 0.62 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rptr_sync | 5 | 1.01 | 0.23 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wptr_sync | 11 | 1.17 | 0.39 | 7.41 | pass |
| Gray pointer | output | core | vpu.tb_dn_fifo.u_wptr_sync | 3 | 1.31 | 0.34 | 13.47 | pass |
| Gray pointer | output | core | vpu.tb_up_fifo.u_rptr_sync | 3 | 1.39 | 0.27 | 13.47 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wptr_sync | 5 | 1.15 | 0.21 | 7.41 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rptr_sync | 11 | 1.59 | 0.57 | 7.41 | pass |
| register payload | capture | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 2.11 | 0.68 | 13.47 | pass |
| register payload | core | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 1.40 | 0.48 | 16.67 | pass |
| register payload | host | capture | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.24 | 0.00 | 13.47 | pass |
| register payload | host | capture | rtl/host/vpu_reg_slave.sv:97 | 45 | 2.37 | 1.20 | 13.47 | pass |
| register payload | host | core | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.37 | 0.00 | 16.67 | pass |
| register payload | host | core | rtl/host/vpu_reg_slave.sv:97 | 45 | 1.39 | 0.63 | 16.67 | pass |
| register payload | host | memory | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.25 | 0.00 | 7.41 | pass |
| register payload | host | memory | rtl/host/vpu_reg_slave.sv:97 | 45 | 1.89 | 0.93 | 7.41 | pass |
| register payload | host | output | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.44 | 0.00 | 13.47 | pass |
| register payload | host | output | rtl/host/vpu_reg_slave.sv:97 | 45 | 1.74 | 0.83 | 13.47 | pass |
| register payload | memory | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 1.60 | 0.69 | 7.41 | pass |
| register payload | output | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 1.65 | 0.89 | 13.47 | pass |
| reset synchronizer | core | capture | vpu.cap_rst_sync | 2 | 2.81 | 0.00 |  | pass |
| reset synchronizer | host | capture | vpu.cap_count_rst_sync | 2 | 2.20 | 0.00 |  | pass |
| reset synchronizer | host | capture | vpu.cap_rst_sync | 2 | 2.99 | 0.00 |  | pass |
| reset synchronizer | host | core | vpu.core_rst_sync | 2 | 2.18 | 0.21 |  | pass |
| reset synchronizer | host | memory | vpu.mem_rst_sync | 2 | 2.33 | 0.18 |  | pass |
| reset synchronizer | host | output | vpu.out_rst_sync | 2 | 2.66 | 0.49 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_count_rst_sync | 2 | 7.56 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_por_sync | 2 | 6.75 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_rst_sync | 2 | 8.43 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 6.75 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_por_sync | 2 | 8.13 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_rst_sync | 2 | 7.04 | 0.21 |  | pass |
| reset synchronizer | pll lock | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 6.28 | 0.00 |  | pass |
| reset synchronizer | pll lock | host | vpu.host_rst_sync | 2 | 7.33 | 0.20 |  | pass |
| reset synchronizer | pll lock | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 6.72 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_por_b_sync | 2 | 6.92 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_por_sync | 2 | 6.72 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_rst_sync | 2 | 7.63 | 0.19 |  | pass |
| reset synchronizer | pll lock | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 6.88 | 0.17 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_por_sync | 2 | 7.33 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_rst_sync | 2 | 8.35 | 0.49 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_count_rst_sync | 2 | 4.55 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_por_sync | 2 | 3.75 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_rst_sync | 2 | 5.42 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 3.75 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_por_sync | 2 | 5.12 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_rst_sync | 2 | 3.21 | 0.21 |  | pass |
| reset synchronizer | port reset_n | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 3.27 | 0.00 |  | pass |
| reset synchronizer | port reset_n | host | vpu.host_rst_sync | 2 | 4.32 | 0.20 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 3.71 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_por_b_sync | 2 | 3.92 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_por_sync | 2 | 3.71 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_rst_sync | 2 | 4.62 | 0.18 |  | pass |
| reset synchronizer | port reset_n | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 3.87 | 0.17 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_por_sync | 2 | 4.32 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_rst_sync | 2 | 5.35 | 0.49 |  | pass |
| synchronizer | capture | core | vpu.control.u_loss.u_presence_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.g_trace[0].trace.host.u_heartbeat_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.host.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| synchronizer | core | host | vpu.g_trace[2].trace.host.u_heartbeat_sync | 1 | 0.94 | 0.00 |  | pass |
| synchronizer | core | host | vpu.host.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.lost_sync | 1 | 2.66 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.stale_sync | 1 | 1.28 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_slave[0].slave.u_req_sync | 1 | 0.98 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_trace[0].trace.recorder.u_request_sync | 1 | 0.98 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_slave[2].slave.u_req_sync | 1 | 1.13 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_trace[2].trace.recorder.u_request_sync | 1 | 0.93 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_slave[1].slave.u_req_sync | 1 | 1.27 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_trace[1].trace.recorder.u_request_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_slave[3].slave.u_req_sync | 1 | 1.36 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_trace[3].trace.recorder.u_request_sync | 1 | 1.16 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.g_trace[1].trace.host.u_heartbeat_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.host.u_ack_sync | 1 | 1.01 | 0.00 |  | pass |
| synchronizer | output | host | vpu.g_trace[3].trace.host.u_heartbeat_sync | 1 | 0.76 | 0.00 |  | pass |
| synchronizer | output | host | vpu.host.u_ack_sync | 1 | 0.78 | 0.00 |  | pass |
| synchronizer | port i2c_scl | core | vpu.sdi_setup.u_pin_sync | 1 | 3.23 | 0.00 |  | pass |
| synchronizer | port i2c_sda | core | vpu.sdi_setup.u_pin_sync | 1 | 3.35 | 0.00 |  | pass |
| trace payload | capture | host | rtl/trace/trace_record.sv:22 | 37 | 1.59 | 0.81 | 13.47 | pass |
| trace payload | core | host | rtl/trace/trace_record.sv:22 | 37 | 1.42 | 0.65 | 16.67 | pass |
| trace payload | host | capture | rtl/trace/trace_request.sv:18 | 398 | 3.23 | 2.46 | 13.47 | pass |
| trace payload | host | core | rtl/trace/trace_request.sv:18 | 398 | 3.54 | 2.78 | 16.67 | pass |
| trace payload | host | memory | rtl/trace/trace_request.sv:18 | 398 | 3.31 | 2.54 | 7.41 | pass |
| trace payload | host | output | rtl/trace/trace_request.sv:18 | 398 | 3.29 | 2.53 | 13.47 | pass |
| trace payload | memory | host | rtl/trace/trace_record.sv:22 | 37 | 1.48 | 0.51 | 7.41 | pass |
| trace payload | output | host | rtl/trace/trace_record.sv:22 | 37 | 1.65 | 0.87 | 13.47 | pass |
| trace ring | capture | host | vpu.g_trace[0].trace.host | 8 |  |  |  | pass |
| trace ring | core | host | vpu.g_trace[2].trace.host | 8 |  |  |  | pass |
| trace ring | memory | host | vpu.g_trace[1].trace.host | 8 |  |  |  | pass |
| trace ring | output | host | vpu.g_trace[3].trace.host | 8 |  |  |  | pass |

0 marked flops were merged with a flop of another block.

