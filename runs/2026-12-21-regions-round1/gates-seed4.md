| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.219 | 13.300 | vpu.deinterlacer.arith.window_w[0]_TRELLIS_FF_Q_60.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 5.011 | 13.508 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.587 | 13.932 | vpu.deinterlacer.arith.pass_word[0]_TRELLIS_FF_Q_232.CE |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.976 | 14.543 | vpu.deinterlacer.f0_reader.ring0[4].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.629 | 13.890 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_8.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.310 | 14.209 | vpu.deinterlacer.fp_reader.ring0[1].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 5.555 | 7.913 | vpu.g_trace[0].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 6.579 | 0.828 | vpu.g_trace[1].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 6.060 | 12.459 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.DI |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 6.026 | 7.442 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 3.937 | 14.582 | vpu.mixer.mixer.char_operand24[2]_TRELLIS_FF_Q_6.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.553 | 10.966 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_31.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.090 | 15.429 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_16.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 8.732 | 9.787 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 0.828 ns

Delays are routed SDF figures without clock skew.
