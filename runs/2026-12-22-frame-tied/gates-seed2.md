| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.440 | 14.079 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_115.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.663 | 14.856 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_8.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.709 | 14.810 | vpu.deinterlacer.arith.intra_operand[2]_TRELLIS_FF_Q_6.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.996 | 14.523 | vpu.deinterlacer.f0_reader.ring0[4].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 3.889 | 14.630 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIB1_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.789 | 13.730 | vpu.deinterlacer.fp_reader.ring0[2].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.749 | 7.719 | vpu.g_trace[0].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.956 | 1.451 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.879 | 11.640 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 5.900 | 7.568 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.390 | 14.129 | vpu.mixer.mixer.char_operand24[1]_TRELLIS_FF_Q_3.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.901 | 10.618 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_2.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.751 | 15.768 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.149 | 15.370 | vpu.mixer.blended_TRELLIS_FF_Q_5.DI |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.938 | 9.581 | vpu.control.stale_LUT4_C_Z_LUT4_Z_B_CCU2C_B0_S1_CCU2C_S1_14_B1_TRELLIS_FF_Q_1.DI |

15 enable registers, 7173 loads in all, worst slack 1.451 ns

Delays are routed SDF figures without clock skew.
