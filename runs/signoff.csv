name,figure,value
scsi_engine,bench_credit_loop_cycles,4
scsi_engine,bench_stream_permille,1000
scsi_engine,cell_area_um2,941044
scsi_engine,core_area_um2,3.33864e+06
scsi_engine,die_area_um2,3.41318e+06
scsi_engine,excepted_endpoints,5830
scsi_engine,exceptions,8
scsi_engine,hold_slack_ns,0.028179
scsi_engine,max_delays_ns,7
scsi_engine,period_ns,7.3
scsi_engine,power_mw,77.4442
scsi_engine,setup_slack_ns,0.339615
scsi_engine,synth_cells,42250
scsi_engine,timed_endpoints,41828
scsi_engine,wire_length_um,3.85241e+06
scsi_engine_eco,bench_credit_loop_cycles,4
scsi_engine_eco,bench_stream_permille,1000
scsi_engine_eco,cell_area_um2,941964
scsi_engine_eco,core_area_um2,3.33864e+06
scsi_engine_eco,die_area_um2,3.41318e+06
scsi_engine_eco,excepted_endpoints,5830
scsi_engine_eco,exceptions,8
scsi_engine_eco,hold_slack_ns,0.091018
scsi_engine_eco,max_delays_ns,7
scsi_engine_eco,period_ns,7
scsi_engine_eco,power_mw,80.7613
scsi_engine_eco,setup_slack_ns,0.236716
scsi_engine_eco,synth_cells,42250
scsi_engine_eco,timed_endpoints,41828
scsi_engine_eco,wire_length_um,3.85186e+06
