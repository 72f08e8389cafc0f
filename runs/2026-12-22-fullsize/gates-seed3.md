| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.797 | 13.722 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_129.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.695 | 14.824 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_9.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.103 | 15.416 | vpu.deinterlacer.arith.out_data_TRELLIS_FF_Q_23.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.147 | 14.372 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.311 | 14.208 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIB1_TRELLIS_FF_DI.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.711 | 14.808 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_75.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.680 | 7.788 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 6.056 | 1.351 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 7.339 | 11.180 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.229 | 7.239 | vpu.g_trace[3].trace.recorder.u_domain_sync.stage_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.964 | 13.555 | vpu.mixer.mixer.char_operand24[1]_TRELLIS_FF_Q.LSR |
| vpu.mixer.gfx_gate_en | core | 532 | 878 | 7.283 | 11.236 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_11.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.452 | 15.067 | vpu.mixer.mixer.chroma_alpha9_TRELLIS_FF_Q_6.LSR |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.750 | 9.769 | vpu.control.job_parity_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_1_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_D_Z_LUT4_Z_B_TRELLIS_FF_Q.DI |

14 enable registers, 7117 loads in all, worst slack 1.351 ns

Delays are routed SDF figures without clock skew.
