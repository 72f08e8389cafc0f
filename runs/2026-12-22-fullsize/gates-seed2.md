| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.698 | 13.821 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.355 | 15.164 | vpu.deinterlacer.arith.near_cost[0]_TRELLIS_FF_Q_3.CE |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.098 | 14.421 | vpu.deinterlacer.arith.keep_operand[2]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.984 | 14.535 | vpu.deinterlacer.f0_reader.ring0[2].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.091 | 14.428 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.261 | 14.258 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_119.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.410 | 8.058 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.390 | 2.017 | vpu.g_trace[1].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.785 | 11.734 | vpu.g_trace[2].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.547 | 6.921 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 5.790 | 12.729 | vpu.mixer.mixer.char_operand24[3]_TRELLIS_FF_Q_2.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.709 | 10.810 | vpu.deinterlacer.hw_cmd_valid_LUT4_Z_C_LUT4_D_Z_LUT4_D_1_Z_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_A_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.350 | 15.169 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.245 | 10.274 | vpu.control.job_parity_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_1_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_D_Z_LUT4_Z_B_TRELLIS_FF_Q.DI |

14 enable registers, 7117 loads in all, worst slack 2.017 ns

Delays are routed SDF figures without clock skew.
