| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.281 | 14.238 | vpu.deinterlacer.arith.window_w[0]_TRELLIS_FF_Q_53.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 4.666 | 13.853 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_3.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.659 | 13.860 | vpu.deinterlacer.arith.keep_operand[3]_TRELLIS_FF_Q_4.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.851 | 14.668 | vpu.deinterlacer.f0_reader.ring0[4].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 6.119 | 12.400 | vpu.deinterlacer.hist_reader.ring0[0].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 5.121 | 13.398 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_9.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 4.971 | 8.497 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 5.385 | 2.022 | vpu.g_trace[1].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 6.747 | 11.772 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 5.972 | 7.496 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.mixer.char_gate_en | core | 572 | 672 | 3.960 | 14.559 | vpu.mixer.mixer.char_operand24[1]_TRELLIS_FF_Q_6.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.197 | 11.322 | vpu.deinterlacer.fp_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_C_LUT4_Z_1_D_LUT4_Z_C_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.181 | 15.338 | vpu.mixer.mixer.chroma_alpha9_TRELLIS_FF_Q_7.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 9.089 | 9.430 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 2.022 ns

Delays are routed SDF figures without clock skew.
