| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.609 | 13.910 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_121.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.708 | 14.811 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_9.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.953 | 14.566 | vpu.deinterlacer.arith.intra_operand[1]_TRELLIS_FF_Q_4.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.909 | 14.610 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.204 | 14.315 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_28.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 5.076 | 13.443 | vpu.deinterlacer.fp_reader.ring0[0].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.965 | 7.503 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 6.027 | 1.380 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 7.004 | 11.515 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_1_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.071 | 7.397 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.881 | 13.638 | vpu.mixer.mixer.char_operand24[0]_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 8.145 | 10.374 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_1.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.989 | 15.530 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.246 | 15.273 | vpu.mixer.blended_TRELLIS_FF_Q_18.DI |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.320 | 10.199 | vpu.control.stale_LUT4_C_Z_LUT4_Z_B_CCU2C_B0_S1_CCU2C_S1_14_B1_TRELLIS_FF_Q_1.DI |

15 enable registers, 7173 loads in all, worst slack 1.380 ns

Delays are routed SDF figures without clock skew.
