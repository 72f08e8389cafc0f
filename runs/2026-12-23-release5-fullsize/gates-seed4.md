| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.463 | 13.056 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_30.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.305 | 14.214 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_9.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.963 | 13.556 | vpu.deinterlacer.arith.intra_operand[3]_TRELLIS_FF_Q_5.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.930 | 14.589 | vpu.deinterlacer.f0_reader.ring0[2].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.084 | 14.435 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIB3_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.092 | 14.427 | vpu.deinterlacer.fp_reader.ring0[1].line.mem.0.0.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.126 | 8.342 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_2_D_LUT4_Z_1_D_LUT4_Z_1_D_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.DI |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 153 | 217 | 5.423 | 1.984 | vpu.g_trace[1].trace.recorder.trigger_index_TRELLIS_FF_Q_2.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.532 | 11.987 | vpu.g_trace[2].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.218 | 7.250 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.171 | 14.348 | vpu.mixer.mixer.char_operand24[3]_TRELLIS_FF_Q_4.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.744 | 10.775 | vpu.deinterlacer.hist_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_1_D_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_A0_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C_Z_LUT4_Z_B_LUT4_B_D_LUT4_Z_D_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.209 | 15.310 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.039 | 15.480 | vpu.mixer.blended_TRELLIS_FF_Q_25.DI |
| vpu.sdi_setup.i2c_gate_en | core | 39 | 140 | 8.503 | 10.016 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_B_Z_LUT4_Z_2_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_B_TRELLIS_FF_Q.DI |

15 enable registers, 7172 loads in all, worst slack 1.984 ns

Delays are routed SDF figures without clock skew.
