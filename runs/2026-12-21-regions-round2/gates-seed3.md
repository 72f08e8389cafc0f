| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.652 | 13.867 | vpu.deinterlacer.arith.window_w[0]_TRELLIS_FF_Q_86.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 5.008 | 13.511 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_3.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.638 | 14.881 | vpu.deinterlacer.arith.intra_operand[2]_TRELLIS_FF_Q_1.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.977 | 14.542 | vpu.deinterlacer.f0_reader.ring0[3].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 5.621 | 12.898 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.150 | 14.369 | vpu.deinterlacer.fp_reader.ring0[0].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 5.235 | 8.233 | vpu.g_trace[0].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 6.136 | 1.271 | vpu.g_trace[1].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 7.032 | 11.487 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 6.639 | 6.829 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 3.839 | 14.680 | vpu.mixer.characters.row_base_TRELLIS_FF_Q_5.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.859 | 10.660 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_29.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.203 | 16.316 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_6.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 9.875 | 8.644 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 1.271 ns

Delays are routed SDF figures without clock skew.
