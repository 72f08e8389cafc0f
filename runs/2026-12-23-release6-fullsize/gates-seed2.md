| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.195 | 14.324 | vpu.deinterlacer.fp_reader.ring1_present.ring1[0].line.mem.0.1_DOB3_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.186 | 14.333 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_1.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.792 | 14.727 | vpu.deinterlacer.arith.out_data_TRELLIS_FF_Q_22.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.633 | 14.886 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.301 | 14.218 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIB4_TRELLIS_FF_DI.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.039 | 14.480 | vpu.deinterlacer.fp_reader.ring0[2].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.012 | 8.456 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 153 | 217 | 5.455 | 1.952 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.389 | 12.130 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 5.846 | 7.622 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.134 | 14.385 | vpu.mixer.mixer.char_operand24[3]_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.838 | 10.681 | vpu.deinterlacer.launch_row_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.322 | 15.197 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 63 | 3.152 | 15.367 | vpu.mixer.blended_TRELLIS_FF_Q_17.DI |
| vpu.sdi_setup.i2c_gate_en | core | 39 | 140 | 8.767 | 9.752 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_D_LUT4_Z_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q_1.DI |

15 enable registers, 7173 loads in all, worst slack 1.952 ns

Delays are routed SDF figures without clock skew.
