| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.795 | 13.724 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_111.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.477 | 15.042 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_9.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.394 | 15.125 | vpu.deinterlacer.arith.k_operand[0]_TRELLIS_FF_Q.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.449 | 15.070 | vpu.deinterlacer.f0_reader.ring0[3].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.543 | 13.976 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_26.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 3.926 | 14.593 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_58.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.103 | 8.365 | vpu.g_trace[0].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 153 | 217 | 5.722 | 1.685 | vpu.g_trace[1].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 6.017 | 12.502 | vpu.g_trace[2].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 5.866 | 7.602 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.DI |
| vpu.mixer.char_gate_en | core | 572 | 672 | 4.096 | 14.423 | vpu.mixer.characters.row_base_TRELLIS_FF_Q_5.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.356 | 11.163 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_26.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 3.035 | 15.484 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 59 | 63 | 3.094 | 15.425 | vpu.mixer.blended_TRELLIS_FF_Q_24.DI |
| vpu.sdi_setup.i2c_gate_en | core | 39 | 140 | 8.102 | 10.417 | vpu.tb_up_fifo.wr_data_LUT4_Z_1_C_LUT4_B_Z_LUT4_Z_2_B_CCU2C_B1_S1_CCU2C_S1_1_B1_LUT4_B_Z_LUT4_Z_B_TRELLIS_FF_Q.DI |

15 enable registers, 7172 loads in all, worst slack 1.685 ns

Delays are routed SDF figures without clock skew.
