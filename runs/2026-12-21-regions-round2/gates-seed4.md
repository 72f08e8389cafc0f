| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.725 | 13.794 | vpu.deinterlacer.arith.window_w[0]_TRELLIS_FF_Q_27.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 4.107 | 14.412 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_3.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.700 | 14.819 | vpu.deinterlacer.arith.keep_operand[0]_TRELLIS_FF_Q.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.392 | 15.127 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.271 | 14.248 | vpu.deinterlacer.arith.blend_k[0]_TRELLIS_FF_Q_7.LSR |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.818 | 14.701 | vpu.deinterlacer.fp_reader.ring0[0].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 5.395 | 8.073 | vpu.g_trace[0].trace.recorder.stopped_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 5.646 | 1.761 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 7.103 | 11.416 | vpu.g_trace[2].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 5.891 | 7.577 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.099 | 14.420 | vpu.mixer.in_window1_TRELLIS_FF_Q.DI |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 8.146 | 10.373 | vpu.deinterlacer.fp_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_C_LUT4_Z_1_D_LUT4_Z_C_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C_Z_LUT4_Z_1_B_LUT4_B_Z_LUT4_Z_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.796 | 15.723 | vpu.mixer.mixer.cb_square4_TRELLIS_FF_Q_6.CE |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 10.259 | 8.260 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 1.761 ns

Delays are routed SDF figures without clock skew.
