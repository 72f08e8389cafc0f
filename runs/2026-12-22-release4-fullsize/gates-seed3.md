| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.746 | 13.773 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_120.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.895 | 13.624 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.387 | 15.132 | vpu.deinterlacer.arith.k_operand[2]_TRELLIS_FF_Q.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.433 | 15.086 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.095 | 14.424 | vpu.deinterlacer.arith.hist_dec[3]_TRELLIS_FF_Q_5.LSR |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.959 | 14.560 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_55.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.677 | 7.791 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.415 | 1.992 | vpu.g_trace[1].trace.recorder.triggered_LUT4_C_B_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.514 | 12.005 | vpu.g_trace[2].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 7.179 | 6.289 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 3.925 | 14.594 | vpu.mixer.characters.row_base_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.gfx_gate_en | core | 530 | 878 | 6.778 | 11.741 | vpu.deinterlacer.launch_row_LUT4_Z_D_LUT4_Z_1_B_LUT4_B_D_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.001 | 15.518 | vpu.mixer.mixer.chroma_alpha9_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 2.967 | 15.552 | vpu.mixer.blended_TRELLIS_FF_Q_14.DI |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.745 | 9.774 | vpu.control.job_loss_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_B_CCU2C_B0_S1_CCU2C_S1_1_B1_TRELLIS_FF_Q.DI |

15 enable registers, 7174 loads in all, worst slack 1.992 ns

Delays are routed SDF figures without clock skew.
