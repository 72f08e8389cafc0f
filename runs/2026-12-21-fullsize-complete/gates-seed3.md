| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.091 | 14.428 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_103.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 4.156 | 14.363 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.793 | 14.726 | vpu.deinterlacer.arith.intra_operand[1]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.750 | 14.769 | vpu.deinterlacer.f0_reader.ring0[2].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.054 | 14.465 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_4.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.893 | 14.626 | vpu.deinterlacer.fp_reader.ring0[1].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 149 | 207 | 5.874 | 7.594 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 150 | 208 | 7.498 | -0.091 | vpu.g_trace[1].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 213 | 5.659 | 12.860 | vpu.g_trace[2].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 215 | 6.444 | 7.024 | vpu.g_trace[3].trace.recorder.stopped_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.887 | 13.632 | vpu.mixer.mixer.char_operand24[2]_TRELLIS_FF_Q_5.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 8.117 | 10.402 | vpu.deinterlacer.launch_row_LUT4_Z_D_LUT4_Z_1_B_LUT4_C_Z_LUT4_Z_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.313 | 15.206 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 37 | 146 | 9.811 | 8.708 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_Z_LUT4_Z_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |

14 enable registers, 7076 loads in all, worst slack -0.091 ns

Delays are routed SDF figures without clock skew.
