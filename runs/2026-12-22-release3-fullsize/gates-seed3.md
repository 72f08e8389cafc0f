| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.134 | 13.385 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_134.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.344 | 14.175 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.074 | 15.445 | vpu.deinterlacer.arith.hist_last[0]_TRELLIS_FF_Q_9.CE |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.915 | 14.604 | vpu.deinterlacer.f0_reader.ring0[2].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.937 | 13.582 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIA7_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.342 | 14.177 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_72.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.169 | 8.299 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 153 | 217 | 5.651 | 1.756 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.375 | 12.144 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.949 | 6.519 | vpu.g_trace[3].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.360 | 14.159 | vpu.mixer.mixer.char_scale24[0]_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 6.814 | 11.705 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_6.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.658 | 15.861 | vpu.mixer.mixer.luma_operand10[0]_TRELLIS_FF_Q_7.CE |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.437 | 15.082 | vpu.mixer.blended_TRELLIS_FF_Q_3.DI |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.079 | 10.440 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_Z_LUT4_Z_1_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |

15 enable registers, 7177 loads in all, worst slack 1.756 ns

Delays are routed SDF figures without clock skew.
