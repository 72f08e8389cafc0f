| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.621 | 13.898 | vpu.deinterlacer.arith.window_a[0]_TRELLIS_FF_Q_30.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.949 | 14.570 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.434 | 15.085 | vpu.deinterlacer.arith.intra_operand[2]_TRELLIS_FF_Q_2.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.485 | 15.034 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1_DOB9_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.049 | 14.470 | vpu.deinterlacer.arith.window_hist[0]_TRELLIS_FF_Q_6.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.742 | 14.777 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_72.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.670 | 7.798 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 153 | 217 | 5.404 | 2.003 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.710 | 11.809 | vpu.g_trace[2].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.546 | 6.922 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.861 | 13.658 | vpu.mixer.mixer.char_scale24[2]_TRELLIS_FF_Q_5.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.850 | 10.669 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_12.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.966 | 15.553 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 63 | 3.372 | 15.147 | vpu.mixer.blended_TRELLIS_FF_Q_3.DI |
| vpu.sdi_setup.i2c_gate_en | core | 39 | 140 | 8.840 | 9.679 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_D_LUT4_Z_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q_1.DI |

15 enable registers, 7173 loads in all, worst slack 2.003 ns

Delays are routed SDF figures without clock skew.
