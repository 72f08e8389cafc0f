| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.062 | 13.457 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_127.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.078 | 14.441 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.413 | 15.106 | vpu.deinterlacer.arith.out_data_TRELLIS_FF_Q_17.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.166 | 14.353 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.234 | 14.285 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_16.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.219 | 14.300 | vpu.deinterlacer.fp_reader.ring0[2].line.mem.0.1_DOB12_TRELLIS_FF_Q.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.703 | 7.765 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.750 | 1.657 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 7.655 | 10.864 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 5.751 | 7.717 | vpu.g_trace[3].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 3.982 | 14.537 | vpu.mixer.in_window1_TRELLIS_FF_Q.DI |
| vpu.mixer.gfx_gate_en | core | 530 | 878 | 8.455 | 10.064 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_6.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.071 | 15.448 | vpu.mixer.mixer.key_product11[0]_TRELLIS_FF_Q_3.CE |
| vpu.mixer.tally_gate_en | core | 60 | 66 | 3.831 | 14.688 | vpu.mixer.blended_TRELLIS_FF_Q_17.DI |
| vpu.sdi_setup.i2c_gate_en | core | 39 | 140 | 9.243 | 9.276 | vpu.control.job_loss_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_B_CCU2C_B0_S1_CCU2C_S1_1_B1_TRELLIS_FF_Q.DI |

15 enable registers, 7173 loads in all, worst slack 1.657 ns

Delays are routed SDF figures without clock skew.
