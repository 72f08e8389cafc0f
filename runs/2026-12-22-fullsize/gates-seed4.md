| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.145 | 13.374 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_125.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.372 | 14.147 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_8.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.772 | 14.747 | vpu.deinterlacer.arith.intra_operand[0]_TRELLIS_FF_Q_6.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.583 | 14.936 | vpu.deinterlacer.f0_reader.ring0[2].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 3.886 | 14.633 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_8.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.783 | 13.736 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_19.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.832 | 7.636 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 6.243 | 1.164 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.325 | 12.194 | vpu.g_trace[2].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 5.701 | 7.767 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.455 | 14.064 | vpu.mixer.mixer.char_scale24[2]_TRELLIS_FF_Q_2.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.858 | 10.661 | vpu.mixer.row_TRELLIS_FF_Q_7.CE |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.435 | 15.084 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.928 | 9.591 | vpu.control.job_parity_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_1_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_D_Z_LUT4_Z_B_TRELLIS_FF_Q.DI |

14 enable registers, 7117 loads in all, worst slack 1.164 ns

Delays are routed SDF figures without clock skew.
