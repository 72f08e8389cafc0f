| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.792 | 13.727 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_30.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.751 | 13.768 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_1.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.146 | 14.373 | vpu.deinterlacer.arith.intra_operand[1]_TRELLIS_FF_Q_7.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.543 | 14.976 | vpu.deinterlacer.f0_reader.ring0[0].line.mem.0.0_DOB5_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.443 | 14.076 | vpu.deinterlacer.hist_reader.ring0[0].line.mem.0.0_DIB5_TRELLIS_FF_DI.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.820 | 14.699 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_72.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.317 | 8.151 | vpu.g_trace[0].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.426 | 1.981 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.644 | 11.875 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 7.096 | 6.372 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.192 | 14.327 | vpu.mixer.mixer.char_scale24[2]_TRELLIS_FF_Q_8.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 8.119 | 10.400 | vpu.deinterlacer.hw_cmd_valid_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_A_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.566 | 15.953 | vpu.mixer.mixer.chroma_alpha9_TRELLIS_FF_Q_2.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 63 | 3.403 | 15.116 | vpu.mixer.tally_generator.top_bar_TRELLIS_FF_Q.CE |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 7.983 | 10.536 | vpu.sdi_setup.next_bit_index_TRELLIS_FF_DI.DI |

15 enable registers, 7174 loads in all, worst slack 1.981 ns

Delays are routed SDF figures without clock skew.
