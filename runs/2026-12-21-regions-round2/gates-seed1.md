| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.800 | 13.719 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_100.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 4.679 | 13.840 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_10.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.328 | 14.191 | vpu.deinterlacer.arith.intra_operand[3]_TRELLIS_FF_Q_1.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.911 | 14.608 | vpu.deinterlacer.f0_reader.ring0[3].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.062 | 14.457 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_2.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.160 | 14.359 | vpu.deinterlacer.fp_reader.ring0[0].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 4.749 | 8.719 | vpu.g_trace[0].trace.recorder.triggered_LUT4_D_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 5.933 | 1.474 | vpu.g_trace[1].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 6.934 | 11.585 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 5.565 | 7.903 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 3.976 | 14.543 | vpu.mixer.mixer.char_operand24[0]_TRELLIS_FF_Q_8.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.686 | 10.833 | vpu.deinterlacer.fp_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_C_LUT4_Z_1_D_LUT4_Z_C_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.961 | 15.558 | vpu.mixer.mixer.chroma_alpha9_TRELLIS_FF_Q_7.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 9.093 | 9.426 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 1.474 ns

Delays are routed SDF figures without clock skew.
