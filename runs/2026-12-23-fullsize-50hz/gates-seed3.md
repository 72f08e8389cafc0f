| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.294 | 14.225 | vpu.deinterlacer.fp_reader.ring1_present.ring1[0].line.mem.0.1_DOB8_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 5.107 | 13.412 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_8.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.930 | 13.589 | vpu.deinterlacer.arith.intra_operand[0]_TRELLIS_FF_Q_5.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.232 | 14.287 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 3.880 | 14.639 | vpu.deinterlacer.hist_reader.ring0[0].line.mem.0.0_DIB7_TRELLIS_FF_DI.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.018 | 14.501 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_33.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 6.196 | 7.272 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.965 | 1.442 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.809 | 11.710 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 7.231 | 6.237 | vpu.g_trace[3].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.772 | 13.747 | vpu.mixer.mixer.char_operand24[1]_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.148 | 11.371 | vpu.deinterlacer.hw_cmd_valid_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.352 | 15.167 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 63 | 3.421 | 15.098 | vpu.mixer.mixer.layer4_27[0]_TRELLIS_FF_Q.DI |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 7.710 | 10.809 | vpu.control.stale_LUT4_A_B_CCU2C_B0_S1_CCU2C_S1_2_B1_TRELLIS_FF_Q_1.DI |

15 enable registers, 7174 loads in all, worst slack 1.442 ns

Delays are routed SDF figures without clock skew.
