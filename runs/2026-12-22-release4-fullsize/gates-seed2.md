| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.066 | 13.453 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_122.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.255 | 14.264 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.860 | 14.659 | vpu.deinterlacer.arith.out_data_TRELLIS_FF_Q_25.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.292 | 14.227 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.250 | 14.269 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_30.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.930 | 14.589 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_71.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.176 | 8.292 | vpu.g_trace[0].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 6.331 | 1.076 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 7.054 | 11.465 | vpu.g_trace[2].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.041 | 7.427 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.118 | 14.401 | vpu.mixer.mixer.char_operand24[0]_TRELLIS_FF_Q_1.LSR |
| vpu.mixer.gfx_gate_en | core | 530 | 878 | 7.599 | 10.920 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_19.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.134 | 15.385 | vpu.mixer.mixer.luma_alpha[2]_TRELLIS_FF_Q_2.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.416 | 15.103 | vpu.mixer.tally_generator.top_bar_TRELLIS_FF_Q.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.773 | 9.746 | vpu.control.job_loss_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_B_CCU2C_B0_S1_CCU2C_S1_1_B1_TRELLIS_FF_Q.DI |

15 enable registers, 7174 loads in all, worst slack 1.076 ns

Delays are routed SDF figures without clock skew.
