| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.626 | 13.893 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_80.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.746 | 13.773 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_1.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.237 | 15.282 | vpu.deinterlacer.arith.out_data_TRELLIS_FF_Q_16.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.341 | 15.178 | vpu.deinterlacer.f0_reader.ring0[3].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.372 | 14.147 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIA1_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.866 | 14.653 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_21.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.309 | 8.159 | vpu.g_trace[0].trace.recorder.trigger_index_TRELLIS_FF_Q_4.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 153 | 217 | 4.582 | 2.825 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 7.225 | 11.294 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_1_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.057 | 7.411 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 3.884 | 14.635 | vpu.mixer.mixer.char_scale24[0]_TRELLIS_FF_Q_4.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 8.762 | 9.757 | vpu.deinterlacer.launch_row_LUT4_Z_D_LUT4_Z_1_B_LUT4_B_Z_LUT4_Z_D_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.089 | 15.430 | vpu.mixer.mixer.luma_alpha[2]_TRELLIS_FF_Q_4.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 63 | 4.016 | 14.503 | vpu.mixer.mixer.layer4_27[0]_TRELLIS_FF_Q.DI |
| vpu.sdi_setup.i2c_gate_en | core | 39 | 140 | 9.052 | 9.467 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_D_LUT4_Z_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q_1.DI |

15 enable registers, 7173 loads in all, worst slack 2.825 ns

Delays are routed SDF figures without clock skew.
