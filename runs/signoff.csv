name,figure,value
scsi_engine,bench_credit_loop_cycles,4
scsi_engine,bench_stream_permille,1000
scsi_engine,cell_area_um2,990472
scsi_engine,core_area_um2,3.39004e+06
scsi_engine,die_area_um2,3.46515e+06
scsi_engine,excepted_endpoints,6094
scsi_engine,exceptions,8
scsi_engine,hold_slack_ns,0.130492
scsi_engine,max_delays_ns,7
scsi_engine,period_ns,7.3
scsi_engine,power_mw,48.6494
scsi_engine,setup_slack_ns,0.662499
scsi_engine,synth_cells,35416
scsi_engine,timed_endpoints,46962
scsi_engine,wire_length_um,3.7194e+06
scsi_engine_160,bench_credit_loop_cycles,4
scsi_engine_160,bench_stream_permille,1000
scsi_engine_160,cell_area_um2,977978
scsi_engine_160,core_area_um2,3.39004e+06
scsi_engine_160,die_area_um2,3.46515e+06
scsi_engine_160,excepted_endpoints,6094
scsi_engine_160,exceptions,8
scsi_engine_160,hold_slack_ns,0.048415
scsi_engine_160,max_delays_ns,13.25
scsi_engine_160,period_ns,6.25
scsi_engine_160,power_mw,56.9106
scsi_engine_160,setup_slack_ns,0.41837
scsi_engine_160,synth_cells,35628
scsi_engine_160,timed_endpoints,46962
scsi_engine_160,wire_length_um,3.72475e+06
scsi_engine_eco,bench_credit_loop_cycles,4
scsi_engine_eco,bench_stream_permille,1000
scsi_engine_eco,cell_area_um2,990479
scsi_engine_eco,core_area_um2,3.39004e+06
scsi_engine_eco,die_area_um2,3.46515e+06
scsi_engine_eco,excepted_endpoints,6094
scsi_engine_eco,exceptions,8
scsi_engine_eco,hold_slack_ns,0.130492
scsi_engine_eco,max_delays_ns,7
scsi_engine_eco,period_ns,7
scsi_engine_eco,power_mw,50.715
scsi_engine_eco,setup_slack_ns,0.407255
scsi_engine_eco,synth_cells,35416
scsi_engine_eco,timed_endpoints,46962
scsi_engine_eco,wire_length_um,3.71943e+06
