| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.610 | 13.909 | vpu.deinterlacer.arith.window_w[0]_TRELLIS_FF_Q_32.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 3.466 | 15.053 | vpu.deinterlacer.arith.chroma_late[2]_TRELLIS_FF_Q_96.CE |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.373 | 14.146 | vpu.deinterlacer.arith.pass_word[0]_TRELLIS_FF_Q_76.CE |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.559 | 13.960 | vpu.deinterlacer.f0_reader.ring0[0].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 5.119 | 13.400 | vpu.deinterlacer.hist_reader.ring0[0].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 6.097 | 12.422 | vpu.deinterlacer.fp_reader.ring0[0].line.mem.0.0.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 5.360 | 8.108 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 5.958 | 1.449 | vpu.g_trace[1].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 7.115 | 11.404 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 6.643 | 6.825 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.358 | 14.161 | vpu.mixer.characters.row_base_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.672 | 10.847 | vpu.deinterlacer.fp_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_C_LUT4_Z_1_D_LUT4_Z_C_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.942 | 15.577 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 9.140 | 9.379 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 1.449 ns

Delays are routed SDF figures without clock skew.
