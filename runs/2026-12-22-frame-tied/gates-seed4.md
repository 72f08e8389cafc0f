| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.653 | 13.866 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_5.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.375 | 14.144 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_9.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.407 | 14.112 | vpu.deinterlacer.arith.out_data_TRELLIS_FF_Q_31.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.482 | 15.037 | vpu.deinterlacer.f0_reader.ring0[2].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.652 | 13.867 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIA3_TRELLIS_FF_DI.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.790 | 13.729 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_94.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.261 | 8.207 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.890 | 1.517 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.875 | 11.644 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.088 | 7.380 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.248 | 14.271 | vpu.mixer.mixer.char_scale24[0]_TRELLIS_FF_Q_8.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.404 | 11.115 | vpu.deinterlacer.fp_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_1_D_CCU2C_COUT_B1_CCU2C_S1_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_LUT4_D_Z_CCU2C_B0_A0_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.243 | 15.276 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.471 | 15.048 | vpu.mixer.blended_TRELLIS_FF_Q_6.DI |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.076 | 10.443 | vpu.control.stale_LUT4_C_Z_LUT4_Z_B_CCU2C_B0_S1_CCU2C_S1_14_B1_TRELLIS_FF_Q_1.DI |

15 enable registers, 7173 loads in all, worst slack 1.517 ns

Delays are routed SDF figures without clock skew.
