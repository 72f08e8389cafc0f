| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.139 | 13.380 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_129.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.516 | 14.003 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.168 | 14.351 | vpu.deinterlacer.arith.intra_operand[3]_TRELLIS_FF_Q_4.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.927 | 14.592 | vpu.deinterlacer.f0_reader.ring0[0].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.277 | 14.242 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.259 | 14.260 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_110.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.801 | 7.667 | vpu.g_trace[0].trace.recorder.trigger_index_TRELLIS_FF_Q_6.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 153 | 217 | 5.810 | 1.597 | vpu.g_trace[1].trace.recorder.triggered_LUT4_D_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 5.763 | 12.756 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.DI |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 5.846 | 7.622 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 3.820 | 14.699 | vpu.mixer.mixer.char_scale24[2]_TRELLIS_FF_Q_8.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 8.130 | 10.389 | vpu.deinterlacer.fp_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_A_LUT4_B_Z_LUT4_Z_C_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.837 | 15.682 | vpu.mixer.mixer.chroma_alpha9_TRELLIS_FF_Q_6.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.192 | 15.327 | vpu.mixer.tally_generator.bottom_bar_TRELLIS_FF_Q.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.116 | 10.403 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_Z_LUT4_Z_1_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |

15 enable registers, 7177 loads in all, worst slack 1.597 ns

Delays are routed SDF figures without clock skew.
