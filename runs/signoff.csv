name,figure,value
scsi_engine,bench_credit_loop_cycles,4
scsi_engine,bench_stream_permille,1000
scsi_engine,cell_area_um2,995371
scsi_engine,core_area_um2,3.39004e+06
scsi_engine,die_area_um2,3.46515e+06
scsi_engine,excepted_endpoints,6066
scsi_engine,exceptions,8
scsi_engine,hold_slack_ns,0.130087
scsi_engine,max_delays_ns,7
scsi_engine,period_ns,7.3
scsi_engine,power_mw,49.185
scsi_engine,setup_slack_ns,0.719476
scsi_engine,synth_cells,35911
scsi_engine,timed_endpoints,47350
scsi_engine,wire_length_um,3.72077e+06
scsi_engine_160,bench_credit_loop_cycles,4
scsi_engine_160,bench_stream_permille,1000
scsi_engine_160,cell_area_um2,993097
scsi_engine_160,core_area_um2,3.39004e+06
scsi_engine_160,die_area_um2,3.46515e+06
scsi_engine_160,excepted_endpoints,6066
scsi_engine_160,exceptions,8
scsi_engine_160,hold_slack_ns,0.054742
scsi_engine_160,max_delays_ns,13.25
scsi_engine_160,period_ns,6.25
scsi_engine_160,power_mw,56.7455
scsi_engine_160,setup_slack_ns,0.405768
scsi_engine_160,synth_cells,36176
scsi_engine_160,timed_endpoints,47350
scsi_engine_160,wire_length_um,3.73411e+06
scsi_engine_eco,bench_credit_loop_cycles,4
scsi_engine_eco,bench_stream_permille,1000
scsi_engine_eco,cell_area_um2,995371
scsi_engine_eco,core_area_um2,3.39004e+06
scsi_engine_eco,die_area_um2,3.46515e+06
scsi_engine_eco,excepted_endpoints,6066
scsi_engine_eco,exceptions,8
scsi_engine_eco,hold_slack_ns,0.130087
scsi_engine_eco,max_delays_ns,7
scsi_engine_eco,period_ns,7
scsi_engine_eco,power_mw,51.2748
scsi_engine_eco,setup_slack_ns,0.419476
scsi_engine_eco,synth_cells,35911
scsi_engine_eco,timed_endpoints,47350
scsi_engine_eco,wire_length_um,3.72077e+06
