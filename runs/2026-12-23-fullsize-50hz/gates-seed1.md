| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.444 | 14.075 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_125.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 5.000 | 13.519 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_8.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.318 | 15.201 | vpu.deinterlacer.arith.intra_operand[2]_TRELLIS_FF_Q_5.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.781 | 14.738 | vpu.deinterlacer.f0_reader.ring0[0].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.596 | 13.923 | vpu.deinterlacer.arith.hist_dec[3]_TRELLIS_FF_Q_1.LSR |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.841 | 14.678 | vpu.deinterlacer.arith.excess[0]_TRELLIS_FF_Q_26.LSR |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.520 | 7.948 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.957 | 1.450 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.290 | 12.229 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z_B_TRELLIS_FF_Q.DI |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.992 | 6.476 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.268 | 14.251 | vpu.mixer.mixer.char_scale24[0]_TRELLIS_FF_Q_3.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.744 | 10.775 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_21.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.632 | 14.887 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 63 | 3.168 | 15.351 | vpu.mixer.blended_TRELLIS_FF_Q_1.DI |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.644 | 9.875 | vpu.control.stale_LUT4_A_B_CCU2C_B0_S1_CCU2C_S1_2_B1_TRELLIS_FF_Q_1.DI |

15 enable registers, 7174 loads in all, worst slack 1.450 ns

Delays are routed SDF figures without clock skew.
