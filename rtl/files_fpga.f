rtl/wrap/fpga/vpu_clk_div2.sv
rtl/wrap/fpga/vpu_clk_gate.sv
rtl/wrap/fpga/vpu_ram_dp.sv
rtl/wrap/fpga/vpu_reset_sync.sv
rtl/wrap/fpga/vpu_sync.sv
rtl/capture/capture_rx.sv
rtl/cdc/vpu_dcfifo.sv
rtl/cdc/vpu_fifo_clear.sv
rtl/core/core_ctrl.sv
rtl/core/deint.sv
rtl/core/deint_arith.sv
rtl/core/deint_fifo.sv
rtl/core/deint_reader.sv
rtl/core/frame_writer.sv
rtl/core/i2c_master.sv
rtl/core/loss_detect.sv
rtl/core/gfx_layer.sv
rtl/core/char_layer.sv
rtl/core/tally_regs.sv
rtl/core/tally_border.sv
rtl/core/keyer_blender.sv
rtl/core/compositor.sv
rtl/host/host_fifo.sv
rtl/host/host_top.sv
rtl/host/regs_capture.sv
rtl/host/regs_core.sv
rtl/host/regs_memory.sv
rtl/host/regs_output.sv
rtl/host/vpu_reg_slave.sv
rtl/mem/field_writer.sv
rtl/mem/mem_channel.sv
rtl/mem/mem_port_bridge.sv
rtl/output/output_buffer_owner.sv
rtl/output/output_formatter.sv
rtl/output/output_frame_reader.sv
rtl/output/output_path.sv
rtl/trace/trace_host.sv
rtl/trace/trace_record.sv
rtl/trace/trace_recorder.sv
rtl/trace/trace_request.sv
rtl/trace/trace_unit.sv
rtl/vpu_top.sv
