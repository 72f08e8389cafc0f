| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.044 | 13.475 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_105.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.867 | 14.652 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_9.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.490 | 15.029 | vpu.deinterlacer.arith.out_data_TRELLIS_FF_Q_29.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.626 | 13.893 | vpu.deinterlacer.f0_reader.ring0[3].line.mem.0.0_DOB5_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.367 | 14.152 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_4.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.837 | 13.682 | vpu.deinterlacer.fp_reader.ring0[2].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.348 | 8.120 | vpu.g_trace[0].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.377 | 2.030 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 5.461 | 13.058 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_1_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 7.205 | 6.263 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.373 | 14.146 | vpu.mixer.mixer.char_scale24[0]_TRELLIS_FF_Q_5.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 6.283 | 12.236 | vpu.mixer.graphics.fetch_row_TRELLIS_FF_Q_9.CE |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.989 | 15.530 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.513 | 15.006 | vpu.mixer.blended_TRELLIS_FF_Q_10.DI |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.121 | 10.398 | vpu.control.stale_LUT4_C_Z_LUT4_Z_B_CCU2C_B0_S1_CCU2C_S1_14_B1_TRELLIS_FF_Q_1.DI |

15 enable registers, 7173 loads in all, worst slack 2.030 ns

Delays are routed SDF figures without clock skew.
