| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.590 | 13.929 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_135.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 4.213 | 14.306 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_3.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.571 | 14.948 | vpu.deinterlacer.arith.intra_operand[1]_TRELLIS_FF_Q_7.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.288 | 15.231 | vpu.deinterlacer.f0_reader.ring0[3].line.mem.0.1_DOB9_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.071 | 14.448 | vpu.deinterlacer.arith.hist_dec[3]_TRELLIS_FF_Q_7.LSR |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.284 | 14.235 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_93.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 4.787 | 8.681 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 6.358 | 1.049 | vpu.g_trace[1].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 6.270 | 12.249 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 5.901 | 7.567 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.689 | 13.830 | vpu.mixer.mixer.char_scale24[2]_TRELLIS_FF_Q_1.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.643 | 10.876 | vpu.deinterlacer.out_fifo.pop_LUT4_Z_C_LUT4_Z_B_LUT4_D_Z_CCU2C_A1_CIN_CCU2C_COUT_B0_TRELLIS_FF_Q.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.552 | 15.967 | vpu.mixer.mixer.chroma_alpha9_TRELLIS_FF_Q_7.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 9.187 | 9.332 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 1.049 ns

Delays are routed SDF figures without clock skew.
