| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.881 | 13.638 | vpu.deinterlacer.arith.window_pass[0]_TRELLIS_FF_Q_2.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 4.755 | 13.764 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_1.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.618 | 13.901 | vpu.deinterlacer.arith.pass_word[0]_TRELLIS_FF_Q_74.CE |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.190 | 14.329 | vpu.deinterlacer.f0_reader.ring0[2].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.782 | 13.737 | vpu.deinterlacer.arith.window_hist[0]_TRELLIS_FF_Q_8.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.606 | 13.913 | vpu.deinterlacer.fp_reader.ring0[1].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 5.081 | 8.387 | vpu.g_trace[0].trace.recorder.stopped_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 6.706 | 0.701 | vpu.g_trace[1].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 6.664 | 11.855 | vpu.g_trace[2].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 6.330 | 7.138 | vpu.g_trace[3].trace.g_ring[7].ram.mem.0.0.WEA |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.004 | 14.515 | vpu.mixer.characters.cell_ram.mem.0.3.CEB |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 8.705 | 9.814 | vpu.deinterlacer.fp_reader.count0_TRELLIS_FF_DI_Q_LUT4_Z_C_LUT4_Z_1_D_LUT4_Z_C_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_C_Z_LUT4_Z_1_B_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.640 | 15.879 | vpu.mixer.mixer.luma_alpha[2]_TRELLIS_FF_Q_7.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 9.506 | 9.013 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 0.701 ns

Delays are routed SDF figures without clock skew.
