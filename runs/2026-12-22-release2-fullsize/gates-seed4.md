| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.203 | 13.316 | vpu.deinterlacer.fp_reader.ring1_present.ring1[1].line.mem.0.0_DOB7_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.982 | 14.537 | vpu.deinterlacer.arith.chosen[1]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.273 | 15.246 | vpu.deinterlacer.arith.intra_operand[1]_TRELLIS_FF_Q_5.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.218 | 14.301 | vpu.deinterlacer.f0_reader.ring0[0].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 3.804 | 14.715 | vpu.deinterlacer.arith.hist_dec[3]_TRELLIS_FF_Q_6.LSR |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.218 | 14.301 | vpu.deinterlacer.fp_reader.ring0[0].line.mem.0.1.CEB |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 6.033 | 7.435 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 6.049 | 1.358 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.484 | 12.035 | vpu.g_trace[2].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.573 | 6.895 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.521 | 13.998 | vpu.mixer.characters.row_base_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.gfx_gate_en | core | 530 | 878 | 8.160 | 10.359 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_16.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.861 | 15.658 | vpu.mixer.mixer.luma_alpha[2]_TRELLIS_FF_Q_2.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 66 | 3.309 | 15.210 | vpu.mixer.tally_generator.past_y_TRELLIS_FF_Q.CE |
| vpu.sdi_setup.i2c_gate_en | core | 39 | 140 | 7.834 | 10.685 | vpu.control.job_loss_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_B_CCU2C_B0_S1_CCU2C_S1_1_B1_TRELLIS_FF_Q.DI |

15 enable registers, 7173 loads in all, worst slack 1.358 ns

Delays are routed SDF figures without clock skew.
