| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.568 | 12.951 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_130.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.126 | 14.393 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_9.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.007 | 14.512 | vpu.deinterlacer.arith.intra_operand[1]_TRELLIS_FF_Q_5.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.536 | 14.983 | vpu.deinterlacer.f0_reader.ring0[4].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.357 | 14.162 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_29.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.276 | 14.243 | vpu.deinterlacer.fp_reader.ring0[2].line.mem.0.0.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.749 | 7.719 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_2_D_LUT4_Z_1_D_LUT4_Z_1_D_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 153 | 217 | 5.718 | 1.689 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 7.315 | 11.204 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.439 | 7.029 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.mixer.char_gate_en | core | 572 | 672 | 5.054 | 13.465 | vpu.mixer.mixer.char_operand24[0]_TRELLIS_FF_Q.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.691 | 10.828 | vpu.deinterlacer.hist_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_1_D_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_A0_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C_Z_LUT4_Z_B_LUT4_B_D_LUT4_Z_C_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.807 | 15.712 | vpu.mixer.mixer.luma_alpha[2]_TRELLIS_FF_Q.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.091 | 15.428 | vpu.mixer.mixer.layer4_27[1]_TRELLIS_FF_Q.DI |
| vpu.sdi_setup.i2c_gate_en | core | 39 | 140 | 8.812 | 9.707 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_B_Z_LUT4_Z_2_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_B_TRELLIS_FF_Q.DI |

15 enable registers, 7172 loads in all, worst slack 1.689 ns

Delays are routed SDF figures without clock skew.
