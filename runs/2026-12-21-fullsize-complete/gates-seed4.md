| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.762 | 12.757 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_98.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 4.195 | 14.324 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.344 | 15.175 | vpu.deinterlacer.arith.intra_operand[3]_TRELLIS_FF_Q_5.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.450 | 15.069 | vpu.deinterlacer.f0_reader.ring0[2].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.632 | 13.887 | vpu.deinterlacer.hist_reader.ring0[1].line.we_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.330 | 14.189 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_89.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 149 | 207 | 6.209 | 7.259 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 150 | 208 | 7.035 | 0.372 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 213 | 6.606 | 11.913 | vpu.g_trace[2].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 215 | 6.093 | 7.375 | vpu.g_trace[3].trace.recorder.trigger_index_TRELLIS_FF_Q_2.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.106 | 14.413 | vpu.mixer.mixer.char_operand24[0]_TRELLIS_FF_Q_4.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.767 | 10.752 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_6.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.944 | 15.575 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_8.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 37 | 146 | 8.848 | 9.671 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_Z_LUT4_Z_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |

14 enable registers, 7076 loads in all, worst slack 0.372 ns

Delays are routed SDF figures without clock skew.
