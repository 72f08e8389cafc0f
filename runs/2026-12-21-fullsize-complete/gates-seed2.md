| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.897 | 13.622 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_129.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 3.664 | 14.855 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.415 | 15.104 | vpu.deinterlacer.arith.k_operand[1]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.466 | 15.053 | vpu.deinterlacer.f0_reader.ring0[3].line.mem.0.1_DOB8_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 3.732 | 14.787 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_9.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.927 | 14.592 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_87.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 149 | 207 | 5.655 | 7.813 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 150 | 208 | 7.379 | 0.028 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 213 | 6.194 | 12.325 | vpu.g_trace[2].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 215 | 7.328 | 6.140 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.951 | 13.568 | vpu.mixer.mixer.char_operand24[1]_TRELLIS_FF_Q_1.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 8.277 | 10.242 | vpu.deinterlacer.launch_row_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.876 | 15.643 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_6.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 37 | 146 | 9.325 | 9.194 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_Z_LUT4_Z_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |

14 enable registers, 7076 loads in all, worst slack 0.028 ns

Delays are routed SDF figures without clock skew.
