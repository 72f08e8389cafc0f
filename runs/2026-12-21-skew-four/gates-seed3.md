| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.955 | 13.564 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_89.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 4.357 | 14.162 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.232 | 15.287 | vpu.deinterlacer.arith.intra_operand[0]_TRELLIS_FF_Q_7.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.906 | 14.613 | vpu.deinterlacer.f0_reader.ring0[0].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.328 | 14.191 | vpu.deinterlacer.arith.hist_pair_TRELLIS_FF_Q_7.LSR |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.255 | 14.264 | vpu.deinterlacer.fp_reader.ring0[1].line.mem.0.0_DOB2_TRELLIS_FF_Q.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 4.893 | 8.575 | vpu.g_trace[0].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 6.031 | 1.376 | vpu.g_trace[1].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 6.541 | 11.978 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 6.338 | 7.130 | vpu.g_trace[3].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 5.676 | 12.843 | vpu.mixer.mixer.char_scale24[2]_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 8.101 | 10.418 | vpu.deinterlacer.fp_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_C_LUT4_Z_1_D_LUT4_Z_C_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.850 | 15.669 | vpu.mixer.mixer.luma_alpha[2]_TRELLIS_FF_Q_4.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 9.999 | 8.520 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 1.376 ns

Delays are routed SDF figures without clock skew.
