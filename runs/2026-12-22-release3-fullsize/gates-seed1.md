| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.724 | 13.795 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_24.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.836 | 14.683 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.502 | 15.017 | vpu.deinterlacer.arith.intra_operand[0]_TRELLIS_FF_Q_5.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.038 | 14.481 | vpu.deinterlacer.f0_reader.ring0[2].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.212 | 14.307 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIA1_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.123 | 14.396 | vpu.deinterlacer.fp_reader.ring0[2].line.mem.0.1_DOB4_TRELLIS_FF_Q.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.048 | 8.420 | vpu.g_trace[0].trace.recorder.triggered_LUT4_D_1_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 153 | 217 | 6.329 | 1.078 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 7.222 | 11.297 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 5.681 | 7.787 | vpu.g_trace[3].trace.recorder.trigger_index_TRELLIS_FF_Q_6.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.837 | 13.682 | vpu.mixer.mixer.char_scale24[3]_TRELLIS_FF_Q_1.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 6.809 | 11.710 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_16.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.902 | 15.617 | vpu.mixer.mixer.luma_alpha[4]_TRELLIS_FF_Q_26.CE |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.266 | 15.253 | vpu.mixer.tally_generator.top_bar_TRELLIS_FF_Q.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 7.932 | 10.587 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_Z_LUT4_Z_1_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |

15 enable registers, 7177 loads in all, worst slack 1.078 ns

Delays are routed SDF figures without clock skew.
