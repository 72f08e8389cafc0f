| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.351 | 14.168 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_95.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 4.760 | 13.759 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_10.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.813 | 14.706 | vpu.deinterlacer.arith.k_operand[2]_TRELLIS_FF_Q_3.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.469 | 15.050 | vpu.deinterlacer.f0_reader.ring0[3].line.mem.0.1_DOB13_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 3.507 | 15.012 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_7.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.848 | 14.671 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_59.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 5.094 | 8.374 | vpu.g_trace[0].trace.recorder.stopped_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 5.455 | 1.952 | vpu.g_trace[1].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 5.835 | 12.684 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 6.225 | 7.243 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.mixer.char_gate_en | core | 572 | 672 | 5.103 | 13.416 | vpu.mixer.mixer.char_operand24[2]_TRELLIS_FF_Q_5.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 8.121 | 10.398 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_23.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.307 | 15.212 | vpu.mixer.mixer.key_product11[0]_TRELLIS_FF_Q_8.CE |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 8.810 | 9.709 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 1.952 ns

Delays are routed SDF figures without clock skew.
