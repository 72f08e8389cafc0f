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
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_ack_sync | 1 | 1.13 | 0.00 |  | pass |
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_req_sync | 1 | 1.13 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.06 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.34 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.00 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.20 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.01 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.16 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.15 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.15 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.06 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.98 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_req_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_ack_sync | 1 | 1.15 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.16 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 1.10 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.37 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.21 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 1.55 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 1.42 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 1.13 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_ack_sync | 1 | 0.98 | 0.00 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_req_sync | 1 | 1.15 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.18 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.35 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.79 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.23 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 0.93 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.79 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_req_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.37 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 0.77 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 0.93 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 1.20 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.33 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.21 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 1.37 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 1.16 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 1.16 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 1.15 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.00 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_ack_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_req_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.01 | 0.00 |  | pass |
| FIFO storage | core | memory | rtl/cdc/vpu_dcfifo.sv:322 | 222 | 4.54 | 2.40 | 7.41 | pass |
| FIFO storage | core | output | rtl/cdc/vpu_dcfifo.sv:322 | 15 | 4.89 | 2.95 | 13.47 | pass |
| FIFO storage | host | memory | rtl/cdc/vpu_dcfifo.sv:322 | 104 | 4.46 | 1.58 | 7.41 | pass |
| FIFO storage | memory | core | rtl/cdc/vpu_dcfifo.sv:322 | 27 | 4.37 | 2.62 | 7.41 | pass |
| FIFO storage | memory | host | rtl/cdc/vpu_dcfifo.sv:322 | 2 | 2.16 | 0.16 | 7.41 | pass |
| FIFO storage | output | core | rtl/cdc/vpu_dcfifo.sv:322 | 6 | 3.00 | 1.03 | 13.47 | pass |
| FIFO storage | output | memory | rtl/cdc/vpu_dcfifo.sv:322 | 35 | 4.66 | 1.62 | 7.41 | pass |
| Gray code | capture | host | vpu.g_trace[0].trace.host.u_code_sync | 4 | 0.99 | 0.07 | 13.47 | pass |
| Gray code | core | host | vpu.g_trace[2].trace.host.u_code_sync | 4 | 1.16 | 0.22 | 16.67 | pass |
| Gray code | memory | host | vpu.g_trace[1].trace.host.u_code_sync | 4 | 1.02 | 0.09 | 7.41 | pass |
| Gray code | output | host | vpu.g_trace[3].trace.host.u_code_sync | 4 | 1.17 | 0.20 | 13.47 | pass |
| Gray pointer | capture | memory | vpu.capture_fifo.u_wptr_sync | 10 | 1.23 | 0.45 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.18 | 0.27 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.38 | 0.44 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.40 | 0.35 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.19 | 0.28 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wptr_sync | 5 | 1.22 | 0.26 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.27 | 0.36 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.12 | 0.15 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.18 | 0.24 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wptr_sync | 5 | 1.14 | 0.36 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.38 | 0.44 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.33 | 0.21 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.43 | 0.50 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.19 | 0.27 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_dn_fifo.u_wptr_sync | 3 | 1.26 | 0.29 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_up_fifo.u_rptr_sync | 3 | 1.11 | 0.11 | 7.41 | pass |
| Gray pointer | core | output | vpu.tb_dn_fifo.u_rptr_sync | 3 | 1.21 | 0.25 | 13.47 | pass |
| Gray pointer | core | output | vpu.tb_up_fifo.u_wptr_sync | 3 | 1.33 | 0.12 | 13.47 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wptr_sync | 5 | 1.14 | 0.17 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.19 | 0.29 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.13 | 0.22 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.34 | 0.56 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wptr_sync | 5 | 0.97 | 0.06 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.34 | 0.37 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.12 | 0.19 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.32 | 0.31 | 7.41 | pass |
| Gray pointer | memory | capture | vpu.capture_fifo.u_rptr_sync | 10 | 1.19 | 0.26 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.13 | 0.19 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.56 | 0.65 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.34 | 0.19 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.58 | 0.67 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rptr_sync | 5 | 1.33 | 0.38 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.43 | 0.29 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.12 | 0.18 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.33 | 0.22 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rptr_sync | 5 | 1.22 | 0.44 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.37 | 0.46 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.17 | 0.21 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.18 | 0.27 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.15 | 0.18 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_dn_fifo.u_rptr_sync | 3 | 0.93 | 0.02 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_up_fifo.u_wptr_sync | 3 | 0.94 | 0.16 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rptr_sync | 5 | 1.34 | 0.42 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.18 | 0.41 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.12 | 0.21 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.40 | 0.46 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.37 | 0.38 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.63 | 0.66 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.43 | 0.67 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.62 | 0.49 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rptr_sync | 5 | 1.15 | 0.21 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wptr_sync | 11 | 1.01 | 0.24 | 7.41 | pass |
| Gray pointer | output | core | vpu.tb_dn_fifo.u_wptr_sync | 3 | 1.33 | 0.36 | 13.47 | pass |
| Gray pointer | output | core | vpu.tb_up_fifo.u_rptr_sync | 3 | 1.34 | 0.38 | 13.47 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wptr_sync | 5 | 1.45 | 0.54 | 7.41 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rptr_sync | 11 | 1.68 | 0.76 | 7.41 | pass |
| register payload | capture | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 2.31 | 0.90 | 13.47 | pass |
| register payload | core | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 1.39 | 0.62 | 16.67 | pass |
| register payload | host | capture | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.24 | 0.00 | 13.47 | pass |
| register payload | host | capture | rtl/host/vpu_reg_slave.sv:97 | 45 | 2.30 | 1.29 | 13.47 | pass |
| register payload | host | core | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.41 | 0.01 | 16.67 | pass |
| register payload | host | core | rtl/host/vpu_reg_slave.sv:97 | 45 | 1.43 | 0.66 | 16.67 | pass |
| register payload | host | memory | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.40 | 0.00 | 7.41 | pass |
| register payload | host | memory | rtl/host/vpu_reg_slave.sv:97 | 45 | 2.48 | 1.53 | 7.41 | pass |
| register payload | host | output | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.48 | 0.00 | 13.47 | pass |
| register payload | host | output | rtl/host/vpu_reg_slave.sv:97 | 45 | 1.90 | 0.98 | 13.47 | pass |
| register payload | memory | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 2.19 | 1.02 | 7.41 | pass |
| register payload | output | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 1.74 | 0.77 | 13.47 | pass |
| reset synchronizer | core | capture | vpu.cap_rst_sync | 2 | 4.30 | 0.20 |  | pass |
| reset synchronizer | host | capture | vpu.cap_count_rst_sync | 2 | 1.66 | 0.00 |  | pass |
| reset synchronizer | host | capture | vpu.cap_rst_sync | 2 | 3.34 | 0.20 |  | pass |
| reset synchronizer | host | core | vpu.core_rst_sync | 2 | 2.98 | 0.00 |  | pass |
| reset synchronizer | host | memory | vpu.mem_rst_sync | 2 | 2.03 | 0.00 |  | pass |
| reset synchronizer | host | output | vpu.out_rst_sync | 2 | 1.84 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_count_rst_sync | 2 | 7.49 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_por_sync | 2 | 7.40 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_rst_sync | 2 | 8.53 | 0.20 |  | pass |
| reset synchronizer | pll lock | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 7.40 | 0.02 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_por_sync | 2 | 6.34 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_rst_sync | 2 | 6.46 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 6.46 | 0.00 |  | pass |
| reset synchronizer | pll lock | host | vpu.host_rst_sync | 2 | 6.33 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 7.12 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_por_b_sync | 2 | 6.55 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_por_sync | 2 | 6.70 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_rst_sync | 2 | 7.54 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 6.44 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_por_sync | 2 | 6.66 | 0.36 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_rst_sync | 2 | 7.47 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_count_rst_sync | 2 | 5.41 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_por_sync | 2 | 5.32 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_rst_sync | 2 | 6.45 | 0.20 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 5.32 | 0.02 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_por_sync | 2 | 4.26 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_rst_sync | 2 | 4.38 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 4.38 | 0.00 |  | pass |
| reset synchronizer | port reset_n | host | vpu.host_rst_sync | 2 | 4.25 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 5.04 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_por_b_sync | 2 | 4.47 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_por_sync | 2 | 4.62 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_rst_sync | 2 | 5.46 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 4.36 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_por_sync | 2 | 4.58 | 0.36 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_rst_sync | 2 | 5.40 | 0.00 |  | pass |
| synchronizer | capture | core | vpu.control.u_loss.u_presence_sync | 1 | 0.94 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.g_trace[0].trace.host.u_heartbeat_sync | 1 | 0.91 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.host.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | core | host | vpu.g_trace[2].trace.host.u_heartbeat_sync | 1 | 0.78 | 0.00 |  | pass |
| synchronizer | core | host | vpu.host.u_ack_sync | 1 | 0.76 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.lost_sync | 1 | 2.40 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.stale_sync | 1 | 1.44 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_slave[0].slave.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_trace[0].trace.recorder.u_clock_stop_sync | 1 | 1.18 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_trace[0].trace.recorder.u_request_sync | 1 | 1.14 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_slave[2].slave.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_trace[2].trace.recorder.u_clock_stop_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_trace[2].trace.recorder.u_request_sync | 1 | 0.94 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_slave[1].slave.u_req_sync | 1 | 0.98 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_trace[1].trace.recorder.u_clock_stop_sync | 1 | 1.17 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_trace[1].trace.recorder.u_request_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_slave[3].slave.u_req_sync | 1 | 1.57 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_trace[3].trace.recorder.u_clock_stop_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_trace[3].trace.recorder.u_request_sync | 1 | 1.15 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.g_trace[1].trace.host.u_heartbeat_sync | 1 | 1.16 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.host.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | output | host | vpu.g_trace[3].trace.host.u_heartbeat_sync | 1 | 0.97 | 0.00 |  | pass |
| synchronizer | output | host | vpu.host.u_ack_sync | 1 | 0.78 | 0.00 |  | pass |
| synchronizer | port i2c_scl | core | vpu.sdi_setup.u_pin_sync | 1 | 3.18 | 0.00 |  | pass |
| synchronizer | port i2c_sda | core | vpu.sdi_setup.u_pin_sync | 1 | 3.80 | 0.00 |  | pass |
| trace payload | capture | host | rtl/trace/trace_record.sv:22 | 37 | 1.77 | 0.99 | 13.47 | pass |
| trace payload | core | host | rtl/trace/trace_record.sv:22 | 37 | 1.23 | 0.46 | 16.67 | pass |
| trace payload | host | capture | rtl/trace/trace_request.sv:18 | 398 | 4.43 | 3.67 | 13.47 | pass |
| trace payload | host | core | rtl/trace/trace_request.sv:18 | 398 | 4.16 | 3.39 | 16.67 | pass |
| trace payload | host | memory | rtl/trace/trace_request.sv:18 | 398 | 4.73 | 3.97 | 7.41 | pass |
| trace payload | host | output | rtl/trace/trace_request.sv:18 | 398 | 3.65 | 2.88 | 13.47 | pass |
| trace payload | memory | host | rtl/trace/trace_record.sv:22 | 37 | 2.31 | 1.54 | 7.41 | pass |
| trace payload | output | host | rtl/trace/trace_record.sv:22 | 37 | 1.58 | 0.82 | 13.47 | pass |
| trace ring | capture | host | vpu.g_trace[0].trace.host | 8 |  |  |  | pass |
| trace ring | core | host | vpu.g_trace[2].trace.host | 8 |  |  |  | pass |
| trace ring | memory | host | vpu.g_trace[1].trace.host | 8 |  |  |  | pass |
| trace ring | output | host | vpu.g_trace[3].trace.host | 8 |  |  |  | pass |

0 marked flops were merged with a flop of another block.

