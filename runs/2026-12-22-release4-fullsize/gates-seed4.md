| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.937 | 13.582 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_32.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 5.400 | 13.119 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.006 | 14.513 | vpu.deinterlacer.arith.intra_operand[3]_TRELLIS_FF_Q_6.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.020 | 14.499 | vpu.deinterlacer.f0_reader.ring0[4].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 3.611 | 14.908 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIB5_TRELLIS_FF_DI.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.395 | 14.124 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_21.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.125 | 8.343 | vpu.g_trace[0].trace.recorder.triggered_LUT4_C_B_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.789 | 1.618 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 8.040 | 10.479 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.068 | 7.400 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.221 | 14.298 | vpu.mixer.characters.row_base_TRELLIS_FF_Q_5.LSR |
| vpu.mixer.gfx_gate_en | core | 530 | 878 | 7.303 | 11.216 | vpu.deinterlacer.launch_row_LUT4_Z_D_LUT4_Z_1_B_LUT4_B_D_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.253 | 15.266 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.363 | 15.156 | vpu.mixer.blended_TRELLIS_FF_Q_3.DI |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.939 | 9.580 | vpu.control.job_loss_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_B_CCU2C_B0_S1_CCU2C_S1_1_B1_TRELLIS_FF_Q.DI |

15 enable registers, 7174 loads in all, worst slack 1.618 ns

Delays are routed SDF figures without clock skew.
