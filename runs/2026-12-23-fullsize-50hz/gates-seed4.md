| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |
|---|---|---|---|---|---|---|
| vpu.deinterlacer.arith_gate_en | core | 579 | 1197 | 4.479 | 14.040 | vpu.deinterlacer.arith.window_b[0]_TRELLIS_FF_Q_32.CE |
| vpu.deinterlacer.arith_gate_en | core | 2064 | 2074 | 3.887 | 14.632 | vpu.deinterlacer.arith.chosen[3]_TRELLIS_FF_Q_9.LSR |
| vpu.deinterlacer.arith_gate_en | core | 1003 | 1079 | 3.809 | 14.710 | vpu.deinterlacer.arith.intra_operand[1]_TRELLIS_FF_Q_7.LSR |
| vpu.deinterlacer.arith_gate_en | core | 53 | 99 | 3.724 | 14.795 | vpu.deinterlacer.f0_reader.ring0[1].line.mem.0.1.CEB |
| vpu.deinterlacer.motion_gate_en | core | 222 | 336 | 4.450 | 14.069 | vpu.deinterlacer.arith.hist_data_TRELLIS_FF_Q_21.CE |
| vpu.deinterlacer.motion_gate_en | core | 1060 | 1347 | 4.369 | 14.150 | vpu.deinterlacer.arith.window_so[0]_TRELLIS_FF_Q_91.CE |
| vpu.g_trace[0].trace.recorder.write_gate_en | capture | 151 | 216 | 5.148 | 8.320 | vpu.g_trace[0].trace.recorder.triggered_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE |
| vpu.g_trace[1].trace.recorder.write_gate_en | memory | 152 | 217 | 5.835 | 1.572 | vpu.g_trace[1].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.CE |
| vpu.g_trace[2].trace.recorder.write_gate_en | core | 157 | 222 | 5.601 | 12.918 | vpu.g_trace[2].trace.recorder.running_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.DI |
| vpu.g_trace[3].trace.recorder.write_gate_en | output | 159 | 224 | 6.662 | 6.806 | vpu.g_trace[3].trace.recorder.running_TRELLIS_FF_Q.CE |
| vpu.mixer.char_gate_en | core | 572 | 672 | 3.921 | 14.598 | vpu.mixer.characters.pixel_alpha21[0]_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.gfx_gate_en | core | 529 | 878 | 7.584 | 10.935 | vpu.mixer.graphics.holder_head_TRELLIS_FF_Q_11.DI |
| vpu.mixer.key_gate_en | core | 372 | 409 | 2.837 | 15.682 | vpu.mixer.mixer.excess6_TRELLIS_FF_Q_9.LSR |
| vpu.mixer.tally_gate_en | core | 60 | 63 | 3.742 | 14.777 | vpu.mixer.blended_TRELLIS_FF_Q_17.DI |
| vpu.sdi_setup.i2c_gate_en | core | 41 | 140 | 8.083 | 10.436 | vpu.control.stale_LUT4_A_B_CCU2C_B0_S1_CCU2C_S1_2_B1_TRELLIS_FF_Q_1.DI |

15 enable registers, 7174 loads in all, worst slack 1.572 ns

Delays are routed SDF figures without clock skew.
