| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.288 | 13.231 | vpu.deinterlacer.arith.window_a3[2]_TRELLIS_FF_Q_24.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.812 | 13.707 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.823 | 14.696 | vpu.deinterlacer.arith.intra_operand[0]_TRELLIS_FF_Q_7.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.103 | 14.416 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1_DOB8_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 3.634 | 14.885 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_16.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.617 | 14.902 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_64.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.334 | 8.134 | vpu.g_trace[0].trace.recorder.triggered_LUT4_D_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 153 | 217 | 5.292 | 2.115 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 5.959 | 12.560 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.623 | 6.845 | vpu.g_trace[3].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.455 | 14.064 | vpu.mixer.mixer.char_scale24[2]_TRELLIS_FF_Q.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.147 | 11.372 | vpu.deinterlacer.fp_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_A_LUT4_B_Z_LUT4_Z_C_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.985 | 15.534 | vpu.mixer.mixer.luma_alpha[2]_TRELLIS_FF_Q_15.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.160 | 15.359 | vpu.mixer.blended_TRELLIS_FF_Q_13.DI |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.263 | 10.256 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_Z_LUT4_Z_1_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |

15 enable registers, 7177 loads in all, worst slack 2.115 ns

Delays are routed SDF figures without clock skew.
