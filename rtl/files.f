rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_sp_256x64.sv
rtl/sram_sp_256x32.sv
rtl/sram_dp_256x32.sv
rtl/reset_control.sv
rtl/register_port.sv
rtl/register_file.sv
rtl/bus_sequencer.sv
rtl/queue_manager.sv
rtl/context_cache.sv
rtl/host_command_port.sv
rtl/crc32_step.sv
rtl/xcvr_port.sv
rtl/credit_counter.sv
rtl/ready_buffer.sv
rtl/iu_framer.sv
rtl/iu_deframer.sv
rtl/fifo_control.sv
rtl/host_data_port.sv
rtl/channel_data_path.sv
rtl/scsi_channel.sv
rtl/scsi_engine.sv
