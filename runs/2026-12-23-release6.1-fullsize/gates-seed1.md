| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.196 | 13.323 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_29.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.516 | 14.003 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_10.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.739 | 14.780 | vpu.deinterlacer.arith.out_data_TRELLIS_FF_Q_22.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.737 | 14.782 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1_DOB2_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.850 | 13.669 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIB3_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.085 | 14.434 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_89.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.988 | 7.480 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.838 | 1.569 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 5.921 | 12.598 | vpu.g_trace[2].trace.recorder.clock_stop_seen_TRELLIS_FF_DI_Q_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.571 | 6.897 | vpu.g_trace[2].trace.recorder.clock_stop_seen_TRELLIS_FF_DI_Q_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_1_Q_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.141 | 14.378 | vpu.mixer.mixer.char_scale24[2]_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.021 | 11.498 | vpu.deinterlacer.hw_cmd_valid_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_Z_B_LUT4_C_Z_CCU2C_B1_COUT_CCU2C_CIN_B1_LUT4_D_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.633 | 15.886 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_6.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 63 | 3.198 | 15.321 | vpu.mixer.blended_TRELLIS_FF_Q_20.DI |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 139 | 8.478 | 10.041 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_Z_LUT4_Z_2_B_LUT4_D_Z_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_Q.DI |

15 enable registers, 7171 loads in all, worst slack 1.569 ns

Delays are routed SDF figures without clock skew.
