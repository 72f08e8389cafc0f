| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.344 | 13.175 | vpu.deinterlacer.arith.window_w[0]_TRELLIS_FF_Q_71.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 4.954 | 13.565 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_3.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 5.002 | 13.517 | vpu.deinterlacer.arith.intra_operand[3]_TRELLIS_FF_Q_7.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.660 | 14.859 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 5.226 | 13.293 | vpu.deinterlacer.hist_reader.ring0[0].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 5.523 | 12.996 | vpu.deinterlacer.fp_reader.ring0[1].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 4.515 | 8.953 | vpu.g_trace[0].trace.recorder.stopped_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 5.358 | 2.049 | vpu.g_trace[1].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 6.567 | 11.952 | vpu.g_trace[2].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 4.875 | 8.593 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 3.546 | 14.973 | vpu.mixer.characters.row_base_TRELLIS_FF_Q_5.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 8.448 | 10.071 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_24.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.808 | 15.711 | vpu.mixer.mixer.luma_alpha[2]_TRELLIS_FF_Q_4.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 8.889 | 9.630 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 2.049 ns

Delays are routed SDF figures without clock skew.
