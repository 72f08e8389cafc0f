| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.941 | 13.578 | vpu.deinterlacer.fp_reader.ring1_present.ring1[0].line.mem.0.0_DOB17_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.458 | 14.061 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.673 | 14.846 | vpu.deinterlacer.arith.intra_operand[1]_TRELLIS_FF_Q_6.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.355 | 14.164 | vpu.deinterlacer.f0_reader.ring0[4].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.310 | 14.209 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_4.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.163 | 14.356 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_55.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.725 | 7.743 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.117 | 2.290 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.346 | 12.173 | vpu.g_trace[2].trace.recorder.trigger_index_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.118 | 7.350 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 3.914 | 14.605 | vpu.mixer.mixer.char_scale24[2]_TRELLIS_FF_Q_8.LSR |
| vpu.mixer.gfx_gate_en | core | 530 | 878 | 7.607 | 10.912 | vpu.deinterlacer.hw_cmd_valid_LUT4_Z_C_LUT4_D_Z_LUT4_D_1_Z_TRELLIS_FF_DI_Q_LUT4_Z_B_LUT4_C_Z_CCU2C_A0_COUT_CCU2C_CIN_B1_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.052 | 15.467 | vpu.mixer.mixer.luma_alpha[2]_TRELLIS_FF_Q_5.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 66 | 3.388 | 15.131 | vpu.mixer.blended_TRELLIS_FF_Q.DI |
| vpu.sdi_setup.i2c_gate_en | core | 39 | 140 | 8.532 | 9.987 | vpu.control.job_loss_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_B_CCU2C_B0_S1_CCU2C_S1_1_B1_TRELLIS_FF_Q.DI |

15 enable registers, 7173 loads in all, worst slack 2.290 ns

Delays are routed SDF figures without clock skew.
