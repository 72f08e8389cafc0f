| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.227 | 13.292 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_132.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.066 | 14.453 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.511 | 15.008 | vpu.deinterlacer.arith.out_data_TRELLIS_FF_Q_22.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 4.020 | 14.499 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.0.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.021 | 14.498 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIB4_TRELLIS_FF_DI.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.875 | 13.644 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_64.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.326 | 8.142 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_2_D_LUT4_Z_1_D_LUT4_Z_1_D_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.DI |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 153 | 217 | 5.604 | 1.803 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 7.490 | 11.029 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 5.537 | 7.931 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 3.910 | 14.609 | vpu.mixer.mixer.char_scale24[0]_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.942 | 10.577 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_30.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.059 | 15.460 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.048 | 15.471 | vpu.mixer.tally_generator.right_bar_TRELLIS_FF_Q.CE |
| vpu.sdi_setup.i2c_gate_en | core | 39 | 140 | 8.750 | 9.769 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_B_Z_LUT4_Z_2_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_B_TRELLIS_FF_Q.DI |

15 enable registers, 7172 loads in all, worst slack 1.803 ns

Delays are routed SDF figures without clock skew.
