| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 3.878 | 14.641 | vpu.deinterlacer.fp_reader.ring1_present.ring1[1].line.mem.0.0_DOB1_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 4.041 | 14.478 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.118 | 15.401 | vpu.deinterlacer.arith.keep_operand[0]_TRELLIS_FF_Q.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.873 | 14.646 | vpu.deinterlacer.f0_reader.ring0[4].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 3.852 | 14.667 | vpu.deinterlacer.hist_reader.ring0[1].line.we_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.562 | 13.957 | vpu.deinterlacer.fp_reader.ring0[2].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 4.398 | 9.070 | vpu.g_trace[0].trace.recorder.triggered_LUT4_D_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 6.381 | 1.026 | vpu.g_trace[1].trace.recorder.trigger_index_TRELLIS_FF_Q_5.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 5.945 | 12.574 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 6.065 | 7.403 | vpu.g_trace[3].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.542 | 13.977 | vpu.mixer.mixer.char_operand24[0]_TRELLIS_FF_Q_8.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.649 | 10.870 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_22.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.518 | 15.001 | vpu.mixer.mixer.key_product11[0]_TRELLIS_FF_Q_5.CE |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 8.884 | 9.635 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 1.026 ns

Delays are routed SDF figures without clock skew.
