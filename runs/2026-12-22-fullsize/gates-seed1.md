| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.101 | 14.418 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_129.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.900 | 14.619 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_9.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.709 | 14.810 | vpu.deinterlacer.arith.intra_operand[1]_TRELLIS_FF_Q_6.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.524 | 13.995 | vpu.deinterlacer.f0_reader.ring0[2].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.080 | 14.439 | vpu.deinterlacer.arith.hist_pair_TRELLIS_FF_Q_6.LSR |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.043 | 14.476 | vpu.deinterlacer.fp_reader.ring0[1].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.741 | 7.727 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 6.001 | 1.406 | vpu.g_trace[1].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 5.941 | 12.578 | vpu.g_trace[2].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.783 | 6.685 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.834 | 13.685 | vpu.mixer.mixer.char_scale24[2]_TRELLIS_FF_Q_5.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.390 | 11.129 | vpu.deinterlacer.hw_cmd_valid_LUT4_Z_C_LUT4_D_Z_LUT4_D_1_Z_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_A_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.298 | 15.221 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_6.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.334 | 10.185 | vpu.control.job_parity_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_1_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_D_Z_LUT4_Z_B_TRELLIS_FF_Q.DI |

14 enable registers, 7117 loads in all, worst slack 1.406 ns

Delays are routed SDF figures without clock skew.
