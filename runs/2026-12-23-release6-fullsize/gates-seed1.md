| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 5.089 | 13.430 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_110.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 4.110 | 14.409 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_1.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.515 | 15.004 | vpu.deinterlacer.arith.k_operand[1]_TRELLIS_FF_Q_1.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.835 | 14.684 | vpu.deinterlacer.f0_reader.ring0[3].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.308 | 14.211 | vpu.deinterlacer.hist_reader.ring0[1].line.mem.0.0_DIB7_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.947 | 14.572 | vpu.deinterlacer.arith.window_chroma[0]_TRELLIS_FF_Q_88.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.646 | 7.822 | vpu.g_trace[0].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 153 | 217 | 5.443 | 1.964 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.650 | 11.869 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_1_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_DI_LUT4_Z_1_C_TRELLIS_FF_Q.DI |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.314 | 7.154 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 5.193 | 13.326 | vpu.mixer.mixer.char_operand24[3]_TRELLIS_FF_Q_7.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.508 | 11.011 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_4.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.945 | 15.574 | vpu.mixer.mixer.cr_operand3_TRELLIS_FF_Q_7.CE |
| vpu.mixer.tally_gate_en | core | 60 | 63 | 2.966 | 15.553 | vpu.mixer.mixer.layer4_27[3]_TRELLIS_FF_Q.DI |
| vpu.sdi_setup.i2c_gate_en | core | 39 | 140 | 8.794 | 9.725 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_A_D_LUT4_Z_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_1_B_TRELLIS_FF_Q_1.DI |

15 enable registers, 7173 loads in all, worst slack 1.964 ns

Delays are routed SDF figures without clock skew.
