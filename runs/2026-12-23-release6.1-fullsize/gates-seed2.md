| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.705 | 13.814 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_95.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.670 | 13.849 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.561 | 14.958 | vpu.deinterlacer.arith.intra_operand[0]_TRELLIS_FF_Q_5.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.992 | 14.527 | vpu.deinterlacer.f0_reader.ring0[2].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.153 | 14.366 | vpu.deinterlacer.arith.window_hist[0]_TRELLIS_FF_Q_18.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.110 | 14.409 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_65.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.739 | 7.729 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 6.068 | 1.339 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.768 | 11.751 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.569 | 6.899 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.268 | 14.251 | vpu.mixer.mixer.char_scale24[0]_TRELLIS_FF_Q_8.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.430 | 11.089 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_28.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.275 | 15.244 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 63 | 3.365 | 15.154 | vpu.mixer.blended_TRELLIS_FF_Q_14.DI |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 139 | 8.708 | 9.811 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_Z_LUT4_Z_2_B_LUT4_D_Z_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_Q.DI |

15 enable registers, 7171 loads in all, worst slack 1.339 ns

Delays are routed SDF figures without clock skew.
