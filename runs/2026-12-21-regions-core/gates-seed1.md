| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.763 | 12.756 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_99.CE |
| vpu.deinterlacer.arith_gate_en | core | 2040 | 2050 | 4.789 | 13.730 | vpu.deinterlacer.arith.chroma_late[2]_TRELLIS_FF_Q_77.CE |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 4.302 | 14.217 | vpu.deinterlacer.arith.keep_operand[2]_TRELLIS_FF_Q_4.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 5.929 | 12.590 | vpu.deinterlacer.f0_reader.ring0[3].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 5.575 | 12.944 | vpu.deinterlacer.arith.product_gain[0]_TRELLIS_FF_Q_8.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 6.063 | 12.456 | vpu.deinterlacer.fp_reader.ring0[2].line.mem.0.1_DOB8_TRELLIS_FF_Q.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 148 | 209 | 5.923 | 7.545 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 149 | 210 | 5.598 | 1.809 | vpu.g_trace[1].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 154 | 215 | 7.233 | 11.286 | vpu.g_trace[2].trace.recorder.stopped_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 156 | 217 | 6.486 | 6.982 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_B_D_LUT4_D_Z_TRELLIS_FF_DI.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 5.414 | 13.105 | vpu.mixer.characters.row_base_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 9.441 | 9.078 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_8.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.738 | 15.781 | vpu.mixer.mixer.luma_product4[0]_TRELLIS_FF_Q_9.CE |
| vpu.sdi_setup.i2c_gate_en | core | 38 | 146 | 10.988 | 7.531 | vpu.control.job_hist_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_CCU2C_B0_S1_CCU2C_S1_B1_TRELLIS_FF_Q.DI |

14 enable registers, 7078 loads in all, worst slack 1.809 ns

Delays are routed SDF figures without clock skew.
