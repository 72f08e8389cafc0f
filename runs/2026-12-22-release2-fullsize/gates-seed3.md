| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.753 | 13.766 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_126.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.194 | 14.325 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_1.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.911 | 14.608 | vpu.deinterlacer.arith.intra_operand[1]_TRELLIS_FF_Q_7.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.748 | 14.771 | vpu.deinterlacer.f0_reader.ring0[4].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.540 | 13.979 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_9.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.220 | 14.299 | vpu.deinterlacer.fp_reader.ring0[0].line.mem.0.0.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.099 | 8.369 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 6.288 | 1.119 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 5.016 | 13.503 | vpu.g_trace[2].trace.recorder.trigger_index_TRELLIS_FF_Q_5.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 7.272 | 6.196 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.575 | 13.944 | vpu.mixer.mixer.char_scale24[0]_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.gfx_gate_en | core | 530 | 878 | 7.394 | 11.125 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_5.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.949 | 15.570 | vpu.mixer.mixer.luma_alpha[2]_TRELLIS_FF_Q_2.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 66 | 3.406 | 15.113 | vpu.mixer.blended_TRELLIS_FF_Q_1.DI |
| vpu.sdi_setup.i2c_gate_en | core | 39 | 140 | 7.988 | 10.531 | vpu.control.job_loss_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_B_CCU2C_B0_S1_CCU2C_S1_1_B1_TRELLIS_FF_Q.DI |

15 enable registers, 7173 loads in all, worst slack 1.119 ns

Delays are routed SDF figures without clock skew.
