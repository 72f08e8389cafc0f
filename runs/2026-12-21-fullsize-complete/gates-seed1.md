| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.579 | 13.940 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_101.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 5.427 | 13.092 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.844 | 13.675 | vpu.deinterlacer.arith.keep_operand[0]_TRELLIS_FF_Q.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.312 | 15.207 | vpu.deinterlacer.f0_reader.ring0[4].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 3.741 | 14.778 | vpu.deinterlacer.arith.motion4[0]_TRELLIS_FF_Q_7.LSR |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.766 | 14.753 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_91.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 149 | 207 | 5.679 | 7.789 | vpu.g_trace[0].trace.recorder.stopped_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 150 | 208 | 7.058 | 0.349 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 213 | 6.324 | 12.195 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 215 | 6.757 | 6.711 | vpu.g_trace[3].trace.recorder.stopped_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 5.125 | 13.394 | vpu.mixer.mixer.char_operand24[3]_TRELLIS_FF_Q_2.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 8.271 | 10.248 | vpu.deinterlacer.launch_row_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.045 | 15.474 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 37 | 146 | 10.211 | 8.308 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_Z_LUT4_Z_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |

14 enable registers, 7076 loads in all, worst slack 0.349 ns

Delays are routed SDF figures without clock skew.
