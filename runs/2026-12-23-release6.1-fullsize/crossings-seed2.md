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
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_ack_sync | 1 | 1.01 | 0.00 |  | pass |
| FIFO clear | capture | memory | vpu.capture_fifo.u_rclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.21 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.01 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 0.98 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 1.32 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 0.77 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 0.99 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.43 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.02 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 1.06 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_dn_fifo.u_rclear.u_req_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | core | memory | vpu.ring_up_fifo.u_wclear.u_req_sync | 1 | 1.18 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_ack_sync | 1 | 1.10 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_dn_fifo.u_wclear.u_req_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_ack_sync | 1 | 0.99 | 0.00 |  | pass |
| FIFO clear | core | output | vpu.tb_up_fifo.u_rclear.u_req_sync | 1 | 1.06 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.18 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 1.21 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 1.15 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.35 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.42 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 1.44 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 1.24 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_ack_sync | 1 | 1.19 | 0.00 |  | pass |
| FIFO clear | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | capture | vpu.capture_fifo.u_wclear.u_req_sync | 1 | 0.79 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.34 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 1.17 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.18 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.98 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.18 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 1.23 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.48 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 0.98 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_ack_sync | 1 | 0.98 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_dn_fifo.u_wclear.u_req_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_ack_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | memory | core | vpu.ring_up_fifo.u_rclear.u_req_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.01 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 1.11 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 1.38 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 0.96 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.40 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.36 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 1.36 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 1.38 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_ack_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_ack_sync | 1 | 0.78 | 0.00 |  | pass |
| FIFO clear | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wclear.u_req_sync | 1 | 0.97 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_ack_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wclear.u_req_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_ack_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rclear.u_req_sync | 1 | 0.94 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_ack_sync | 1 | 1.02 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_dn_fifo.u_rclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_ack_sync | 1 | 1.23 | 0.00 |  | pass |
| FIFO clear | output | core | vpu.tb_up_fifo.u_wclear.u_req_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_ack_sync | 1 | 1.14 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rclear.u_req_sync | 1 | 1.12 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| FIFO clear | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wclear.u_req_sync | 1 | 0.92 | 0.00 |  | pass |
| FIFO storage | core | memory | rtl/cdc/vpu_dcfifo.sv:322 | 222 | 4.23 | 2.29 | 7.41 | pass |
| FIFO storage | core | output | rtl/cdc/vpu_dcfifo.sv:322 | 15 | 5.64 | 3.66 | 13.47 | pass |
| FIFO storage | host | memory | rtl/cdc/vpu_dcfifo.sv:322 | 104 | 4.46 | 1.63 | 7.41 | pass |
| FIFO storage | memory | core | rtl/cdc/vpu_dcfifo.sv:322 | 27 | 4.29 | 2.53 | 7.41 | pass |
| FIFO storage | memory | host | rtl/cdc/vpu_dcfifo.sv:322 | 2 | 2.14 | 0.05 | 7.41 | pass |
| FIFO storage | output | core | rtl/cdc/vpu_dcfifo.sv:322 | 6 | 3.15 | 1.17 | 13.47 | pass |
| FIFO storage | output | memory | rtl/cdc/vpu_dcfifo.sv:322 | 35 | 4.22 | 1.29 | 7.41 | pass |
| Gray code | capture | host | vpu.g_trace[0].trace.host.u_code_sync | 4 | 1.14 | 0.36 | 13.47 | pass |
| Gray code | core | host | vpu.g_trace[2].trace.host.u_code_sync | 4 | 1.12 | 0.36 | 16.67 | pass |
| Gray code | memory | host | vpu.g_trace[1].trace.host.u_code_sync | 4 | 1.34 | 0.16 | 7.41 | pass |
| Gray code | output | host | vpu.g_trace[3].trace.host.u_code_sync | 4 | 1.12 | 0.21 | 13.47 | pass |
| Gray pointer | capture | memory | vpu.capture_fifo.u_wptr_sync | 10 | 1.38 | 0.61 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.16 | 0.39 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.35 | 0.39 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.59 | 0.65 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.19 | 0.42 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.cmd_fifo.u_wptr_sync | 5 | 1.13 | 0.11 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.25 | 0.48 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.23 | 0.28 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.18 | 0.42 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.cmd_fifo.u_wptr_sync | 5 | 1.33 | 0.42 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.18 | 0.40 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.cmd_fifo.u_wptr_sync | 5 | 1.20 | 0.24 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.15 | 0.04 | 7.41 | pass |
| Gray pointer | core | memory | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.20 | 0.42 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_dn_fifo.u_wptr_sync | 3 | 1.12 | 0.16 | 7.41 | pass |
| Gray pointer | core | memory | vpu.ring_up_fifo.u_rptr_sync | 3 | 1.16 | 0.18 | 7.41 | pass |
| Gray pointer | core | output | vpu.tb_dn_fifo.u_rptr_sync | 3 | 1.26 | 0.29 | 13.47 | pass |
| Gray pointer | core | output | vpu.tb_up_fifo.u_wptr_sync | 3 | 0.92 | 0.15 | 13.47 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.cmd_fifo.u_wptr_sync | 5 | 1.28 | 0.31 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.46 | 0.54 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.18 | 0.24 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.18 | 0.26 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.cmd_fifo.u_wptr_sync | 5 | 1.17 | 0.26 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_rptr_sync | 10 | 1.23 | 0.32 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_rptr_sync | 3 | 1.11 | 0.19 | 7.41 | pass |
| Gray pointer | host | memory | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_wptr_sync | 10 | 1.42 | 0.28 | 7.41 | pass |
| Gray pointer | memory | capture | vpu.capture_fifo.u_rptr_sync | 10 | 0.94 | 0.18 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.42 | 0.48 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[1].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.34 | 0.42 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.25 | 0.47 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.40 | 0.38 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.cmd_fifo.u_rptr_sync | 5 | 1.22 | 0.25 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.37 | 0.60 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 0.92 | 0.14 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[3].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.21 | 0.24 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.cmd_fifo.u_rptr_sync | 5 | 1.12 | 0.36 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_a[4].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.54 | 0.50 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.cmd_fifo.u_rptr_sync | 5 | 1.31 | 0.54 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.18 | 0.41 | 7.41 | pass |
| Gray pointer | memory | core | vpu.g_bridge_b[1].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.23 | 0.45 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_dn_fifo.u_rptr_sync | 3 | 1.13 | 0.16 | 7.41 | pass |
| Gray pointer | memory | core | vpu.ring_up_fifo.u_wptr_sync | 3 | 1.10 | 0.15 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.cmd_fifo.u_rptr_sync | 5 | 1.20 | 0.14 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.39 | 0.61 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.17 | 0.39 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_a[5].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.37 | 0.40 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.cmd_fifo.u_rptr_sync | 5 | 1.17 | 0.26 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_read.read_fifo.u_wptr_sync | 10 | 1.40 | 0.27 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.ack_fifo.u_wptr_sync | 3 | 1.12 | 0.15 | 7.41 | pass |
| Gray pointer | memory | host | vpu.g_bridge_b[2].bridge.g_write.write_fifo.u_rptr_sync | 10 | 1.23 | 0.30 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.cmd_fifo.u_rptr_sync | 5 | 1.15 | 0.21 | 7.41 | pass |
| Gray pointer | memory | output | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_wptr_sync | 11 | 1.21 | 0.27 | 7.41 | pass |
| Gray pointer | output | core | vpu.tb_dn_fifo.u_wptr_sync | 3 | 1.02 | 0.24 | 13.47 | pass |
| Gray pointer | output | core | vpu.tb_up_fifo.u_rptr_sync | 3 | 1.12 | 0.20 | 13.47 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.cmd_fifo.u_wptr_sync | 5 | 1.33 | 0.56 | 7.41 | pass |
| Gray pointer | output | memory | vpu.g_bridge_b[0].bridge.g_read.read_fifo.u_rptr_sync | 11 | 1.57 | 0.58 | 7.41 | pass |
| register payload | capture | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 2.13 | 0.62 | 13.47 | pass |
| register payload | core | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 1.43 | 0.65 | 16.67 | pass |
| register payload | host | capture | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.24 | 0.00 | 13.47 | pass |
| register payload | host | capture | rtl/host/vpu_reg_slave.sv:97 | 45 | 2.19 | 1.07 | 13.47 | pass |
| register payload | host | core | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.59 | 0.00 | 16.67 | pass |
| register payload | host | core | rtl/host/vpu_reg_slave.sv:97 | 45 | 1.49 | 0.72 | 16.67 | pass |
| register payload | host | memory | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.36 | 0.23 | 7.41 | pass |
| register payload | host | memory | rtl/host/vpu_reg_slave.sv:97 | 45 | 2.28 | 1.52 | 7.41 | pass |
| register payload | host | output | rtl/host/vpu_reg_slave.sv:85 | 2 | 1.19 | 0.12 | 13.47 | pass |
| register payload | host | output | rtl/host/vpu_reg_slave.sv:97 | 45 | 1.90 | 1.13 | 13.47 | pass |
| register payload | memory | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 2.31 | 1.35 | 7.41 | pass |
| register payload | output | host | rtl/host/vpu_reg_slave.sv:107 | 34 | 1.83 | 0.87 | 13.47 | pass |
| reset synchronizer | core | capture | vpu.cap_rst_sync | 2 | 3.51 | 0.00 |  | pass |
| reset synchronizer | host | capture | vpu.cap_count_rst_sync | 2 | 1.99 | 0.00 |  | pass |
| reset synchronizer | host | capture | vpu.cap_rst_sync | 2 | 2.67 | 0.00 |  | pass |
| reset synchronizer | host | core | vpu.core_rst_sync | 2 | 2.60 | 0.33 |  | pass |
| reset synchronizer | host | memory | vpu.mem_rst_sync | 2 | 1.82 | 0.22 |  | pass |
| reset synchronizer | host | output | vpu.out_rst_sync | 2 | 2.77 | 0.46 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_count_rst_sync | 2 | 8.19 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_por_sync | 2 | 7.95 | 0.02 |  | pass |
| reset synchronizer | pll lock | capture | vpu.cap_rst_sync | 2 | 9.05 | 0.00 |  | pass |
| reset synchronizer | pll lock | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 7.95 | 0.46 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_por_sync | 2 | 7.30 | 0.00 |  | pass |
| reset synchronizer | pll lock | core | vpu.core_rst_sync | 2 | 7.58 | 0.33 |  | pass |
| reset synchronizer | pll lock | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 6.61 | 0.00 |  | pass |
| reset synchronizer | pll lock | host | vpu.host_rst_sync | 2 | 7.34 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 8.40 | 0.92 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_por_b_sync | 2 | 7.49 | 0.00 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_por_sync | 2 | 7.49 | 0.02 |  | pass |
| reset synchronizer | pll lock | memory | vpu.mem_rst_sync | 2 | 8.43 | 0.22 |  | pass |
| reset synchronizer | pll lock | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 7.45 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_por_sync | 2 | 7.45 | 0.00 |  | pass |
| reset synchronizer | pll lock | output | vpu.out_rst_sync | 2 | 9.12 | 0.46 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_count_rst_sync | 2 | 4.79 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_por_sync | 2 | 4.55 | 0.02 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.cap_rst_sync | 2 | 5.65 | 0.00 |  | pass |
| reset synchronizer | port reset_n | capture | vpu.g_trace[0].trace.recorder.u_por_sync | 2 | 4.55 | 0.46 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_por_sync | 2 | 3.90 | 0.00 |  | pass |
| reset synchronizer | port reset_n | core | vpu.core_rst_sync | 2 | 4.34 | 0.33 |  | pass |
| reset synchronizer | port reset_n | core | vpu.g_trace[2].trace.recorder.u_por_sync | 2 | 3.21 | 0.00 |  | pass |
| reset synchronizer | port reset_n | host | vpu.host_rst_sync | 2 | 3.94 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.g_trace[1].trace.recorder.u_por_sync | 2 | 5.00 | 0.92 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_por_b_sync | 2 | 4.09 | 0.00 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_por_sync | 2 | 4.09 | 0.02 |  | pass |
| reset synchronizer | port reset_n | memory | vpu.mem_rst_sync | 2 | 5.03 | 0.22 |  | pass |
| reset synchronizer | port reset_n | output | vpu.g_trace[3].trace.recorder.u_por_sync | 2 | 4.05 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_por_sync | 2 | 4.05 | 0.00 |  | pass |
| reset synchronizer | port reset_n | output | vpu.out_rst_sync | 2 | 5.72 | 0.46 |  | pass |
| synchronizer | capture | core | vpu.control.u_loss.u_presence_sync | 1 | 1.36 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.g_trace[0].trace.host.u_heartbeat_sync | 1 | 0.91 | 0.00 |  | pass |
| synchronizer | capture | host | vpu.host.u_ack_sync | 1 | 0.91 | 0.00 |  | pass |
| synchronizer | core | host | vpu.g_trace[2].trace.host.u_heartbeat_sync | 1 | 0.76 | 0.00 |  | pass |
| synchronizer | core | host | vpu.host.u_ack_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.lost_sync | 1 | 2.12 | 0.00 |  | pass |
| synchronizer | core | output | vpu.output_unit.stale_sync | 1 | 1.41 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_slave[0].slave.u_req_sync | 1 | 1.59 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_trace[0].trace.recorder.u_clock_stop_sync | 1 | 1.13 | 0.00 |  | pass |
| synchronizer | host | capture | vpu.g_trace[0].trace.recorder.u_request_sync | 1 | 0.94 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_slave[2].slave.u_req_sync | 1 | 1.22 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_trace[2].trace.recorder.u_clock_stop_sync | 1 | 0.96 | 0.00 |  | pass |
| synchronizer | host | core | vpu.g_trace[2].trace.recorder.u_request_sync | 1 | 0.94 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_slave[1].slave.u_req_sync | 1 | 0.96 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_trace[1].trace.recorder.u_clock_stop_sync | 1 | 0.78 | 0.00 |  | pass |
| synchronizer | host | memory | vpu.g_trace[1].trace.recorder.u_request_sync | 1 | 1.14 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_slave[3].slave.u_req_sync | 1 | 1.58 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_trace[3].trace.recorder.u_clock_stop_sync | 1 | 0.92 | 0.00 |  | pass |
| synchronizer | host | output | vpu.g_trace[3].trace.recorder.u_request_sync | 1 | 0.94 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.g_trace[1].trace.host.u_heartbeat_sync | 1 | 0.96 | 0.00 |  | pass |
| synchronizer | memory | host | vpu.host.u_ack_sync | 1 | 0.77 | 0.00 |  | pass |
| synchronizer | output | host | vpu.g_trace[3].trace.host.u_heartbeat_sync | 1 | 1.13 | 0.00 |  | pass |
| synchronizer | output | host | vpu.host.u_ack_sync | 1 | 0.98 | 0.00 |  | pass |
| synchronizer | port i2c_scl | core | vpu.sdi_setup.u_pin_sync | 1 | 3.12 | 0.00 |  | pass |
| synchronizer | port i2c_sda | core | vpu.sdi_setup.u_pin_sync | 1 | 3.11 | 0.00 |  | pass |
| trace payload | capture | host | rtl/trace/trace_record.sv:22 | 37 | 1.81 | 1.04 | 13.47 | pass |
| trace payload | core | host | rtl/trace/trace_record.sv:22 | 37 | 1.41 | 0.63 | 16.67 | pass |
| trace payload | host | capture | rtl/trace/trace_request.sv:18 | 398 | 3.66 | 2.89 | 13.47 | pass |
| trace payload | host | core | rtl/trace/trace_request.sv:18 | 398 | 4.19 | 3.43 | 16.67 | pass |
| trace payload | host | memory | rtl/trace/trace_request.sv:18 | 398 | 4.50 | 3.74 | 7.41 | pass |
| trace payload | host | output | rtl/trace/trace_request.sv:18 | 398 | 4.20 | 3.43 | 13.47 | pass |
| trace payload | memory | host | rtl/trace/trace_record.sv:22 | 37 | 1.59 | 0.67 | 7.41 | pass |
| trace payload | output | host | rtl/trace/trace_record.sv:22 | 37 | 1.66 | 0.88 | 13.47 | pass |
| trace ring | capture | host | vpu.g_trace[0].trace.host | 8 |  |  |  | pass |
| trace ring | core | host | vpu.g_trace[2].trace.host | 8 |  |  |  | pass |
| trace ring | memory | host | vpu.g_trace[1].trace.host | 8 |  |  |  | pass |
| trace ring | output | host | vpu.g_trace[3].trace.host | 8 |  |  |  | pass |

0 marked flops were merged with a flop of another block.

