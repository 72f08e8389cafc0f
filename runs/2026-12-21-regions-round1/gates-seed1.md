| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.998 | 12.521 | vpu.deinterlacer.fp_reader.ring1_present.ring1[0].line.mem.0.1.CEB |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 5.950 | 12.569 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.702 | 13.817 | vpu.deinterlacer.arith.intra_operand[2]_TRELLIS_FF_Q_4.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 5.006 | 13.513 | vpu.deinterlacer.f0_reader.ring0[3].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 5.309 | 13.210 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_12.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 5.083 | 13.436 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_14.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 5.136 | 8.332 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 5.687 | 1.720 | vpu.g_trace[1].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 6.221 | 12.298 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 6.836 | 6.632 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.060 | 14.459 | vpu.mixer.characters.cell_ram.mem.0.1.CEB |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.774 | 10.745 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_27.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.259 | 15.260 | vpu.mixer.mixer.cr_operand3_TRELLIS_FF_Q_8.CE |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 9.160 | 9.359 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 1.720 ns

Delays are routed SDF figures without clock skew.
