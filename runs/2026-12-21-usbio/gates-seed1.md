| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.247 | 14.272 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_117.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 5.136 | 13.383 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_9.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.726 | 14.793 | vpu.deinterlacer.arith.keep_operand[2]_TRELLIS_FF_Q_1.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.580 | 13.939 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.159 | 14.360 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIA3_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.911 | 14.608 | vpu.deinterlacer.fp_reader.ring0[1].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.986 | 7.482 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.568 | 1.839 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 7.128 | 11.391 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.989 | 6.479 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 5.444 | 13.075 | vpu.mixer.mixer.char_operand24[1]_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.843 | 10.676 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_15.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.088 | 15.431 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.986 | 9.533 | vpu.control.job_parity_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_B_CCU2C_B1_S1_CCU2C_S1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q_1.DI |

14 enable registers, 7117 loads in all, worst slack 1.839 ns

Delays are routed SDF figures without clock skew.
