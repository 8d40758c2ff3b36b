name,figure,value
scsi_engine,bench_credit_loop_cycles,4
scsi_engine,bench_stream_permille,1000
scsi_engine,cell_area_um2,1.00708e+06
scsi_engine,core_area_um2,3.39004e+06
scsi_engine,die_area_um2,3.46515e+06
scsi_engine,excepted_endpoints,5890
scsi_engine,exceptions,8
scsi_engine,hold_slack_ns,0.074015
scsi_engine,max_delays_ns,7
scsi_engine,period_ns,7.3
scsi_engine,power_mw,80.6803
scsi_engine,setup_slack_ns,0.376972
scsi_engine,synth_cells,44944
scsi_engine,timed_endpoints,43512
scsi_engine,wire_length_um,3.91103e+06
scsi_engine_eco,bench_credit_loop_cycles,4
scsi_engine_eco,bench_stream_permille,1000
scsi_engine_eco,cell_area_um2,1.00708e+06
scsi_engine_eco,core_area_um2,3.39004e+06
scsi_engine_eco,die_area_um2,3.46515e+06
scsi_engine_eco,excepted_endpoints,5890
scsi_engine_eco,exceptions,8
scsi_engine_eco,hold_slack_ns,0.074052
scsi_engine_eco,max_delays_ns,7
scsi_engine_eco,period_ns,7
scsi_engine_eco,power_mw,84.1215
scsi_engine_eco,setup_slack_ns,0.360397
scsi_engine_eco,synth_cells,44944
scsi_engine_eco,timed_endpoints,43512
scsi_engine_eco,wire_length_um,3.90838e+06
