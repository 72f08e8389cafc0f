| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.167 | 14.352 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_31.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.905 | 14.614 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.128 | 15.391 | vpu.deinterlacer.arith.k_operand[2]_TRELLIS_FF_Q.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.588 | 14.931 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1_DOB13_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.445 | 14.074 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIB2_TRELLIS_FF_DI.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.094 | 14.425 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_62.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.159 | 8.309 | vpu.g_trace[0].trace.recorder.triggered_LUT4_C_B_TRELLIS_FF_Q.DI |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.694 | 1.713 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 5.594 | 12.925 | vpu.g_trace[2].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 7.445 | 6.023 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.732 | 13.787 | vpu.mixer.mixer.char_operand24[3]_TRELLIS_FF_Q_8.LSR |
| vpu.mixer.gfx_gate_en | core | 530 | 878 | 8.390 | 10.129 | vpu.deinterlacer.launch_row_LUT4_Z_D_LUT4_Z_1_B_LUT4_B_Z_LUT4_Z_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.658 | 15.861 | vpu.mixer.mixer.chroma_alpha9_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.467 | 15.052 | vpu.mixer.tally_generator.top_bar_TRELLIS_FF_Q.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.083 | 10.436 | vpu.control.job_loss_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_B_CCU2C_B0_S1_CCU2C_S1_1_B1_TRELLIS_FF_Q.DI |

15 enable registers, 7174 loads in all, worst slack 1.713 ns

Delays are routed SDF figures without clock skew.
