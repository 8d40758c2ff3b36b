tb/scsi_bench_pkg.sv
tb/channel_model_pkg.sv
tb/host_bridge_bfm.sv
tb/scsi_bus_bfm.sv
tb/register_port_bfm.sv
tb/channel_port_checker.sv
tb/scsi_engine_tests.sv
tb/scsi_engine_tb.sv
