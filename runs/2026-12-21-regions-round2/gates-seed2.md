| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.261 | 14.258 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_74.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 5.062 | 13.457 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.559 | 14.960 | vpu.deinterlacer.arith.pass_word[0]_TRELLIS_FF_Q_133.CE |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.331 | 14.188 | vpu.deinterlacer.f0_reader.ring0[0].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.437 | 14.082 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.541 | 14.978 | vpu.deinterlacer.fp_reader.ring0[1].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 5.196 | 8.272 | vpu.g_trace[0].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 6.066 | 1.341 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 7.035 | 11.484 | vpu.g_trace[2].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 5.674 | 7.794 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.204 | 14.315 | vpu.mixer.characters.row_base_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 8.223 | 10.296 | vpu.deinterlacer.fp_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_C_LUT4_Z_1_D_LUT4_Z_C_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.764 | 15.755 | vpu.mixer.mixer.chroma_alpha9_TRELLIS_FF_Q_7.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 8.854 | 9.665 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 1.341 ns

Delays are routed SDF figures without clock skew.
