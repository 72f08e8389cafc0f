| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.414 | 14.105 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_25.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.410 | 15.109 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_10.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.303 | 15.216 | vpu.deinterlacer.arith.intra_operand[0]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.275 | 15.244 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1_DOB9_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 3.824 | 14.695 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_5.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.148 | 14.371 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_30.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.699 | 7.769 | vpu.g_trace[0].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 6.324 | 1.083 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.720 | 11.799 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.323 | 7.145 | vpu.g_trace[3].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.432 | 14.087 | vpu.mixer.mixer.char_scale24[0]_TRELLIS_FF_Q_8.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.414 | 11.105 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_21.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.410 | 15.109 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_6.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 63 | 3.184 | 15.335 | vpu.mixer.mixer.layer4_27[3]_TRELLIS_FF_Q.DI |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 139 | 8.302 | 10.217 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_Z_LUT4_Z_2_B_LUT4_D_Z_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_Q.DI |

15 enable registers, 7171 loads in all, worst slack 1.083 ns

Delays are routed SDF figures without clock skew.
