rtl/crc32_step.sv
rtl/xcvr_port.sv
rtl/credit_counter.sv
rtl/ready_buffer.sv
rtl/iu_framer.sv
rtl/iu_deframer.sv
rtl/fifo_control.sv
rtl/host_data_port.sv
rtl/channel_data_path.sv
tests/unit/channel_data_path_tb.sv
