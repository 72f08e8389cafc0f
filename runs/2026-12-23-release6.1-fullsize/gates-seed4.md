| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.994 | 13.525 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_111.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.559 | 13.960 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_10.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.054 | 14.465 | vpu.deinterlacer.arith.intra_operand[3]_TRELLIS_FF_Q_7.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.665 | 14.854 | vpu.deinterlacer.f0_reader.ring0[3].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.626 | 13.893 | vpu.deinterlacer.hist_reader.ring0[1].line.we_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.022 | 14.497 | vpu.deinterlacer.fp_reader.ring0[2].line.mem.0.0_DOB12_TRELLIS_FF_Q.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.720 | 7.748 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.770 | 1.637 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.796 | 11.723 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 7.262 | 6.206 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.513 | 14.006 | vpu.mixer.characters.row_base_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.025 | 11.494 | vpu.deinterlacer.hw_cmd_valid_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_Z_C_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.870 | 15.649 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 63 | 3.345 | 15.174 | vpu.mixer.blended_TRELLIS_FF_Q_19.DI |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 139 | 8.542 | 9.977 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_Z_LUT4_Z_2_B_LUT4_D_Z_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_Q.DI |

15 enable registers, 7171 loads in all, worst slack 1.637 ns

Delays are routed SDF figures without clock skew.
