name,figure,value
svc,bench_block_cycles,129
svc,bench_mbist_cycles,5157
svc,bench_rotated_block_cycles,130
svc,cell_area_um2,3.15061e+06
svc,core_area_um2,6.32462e+06
svc,die_area_um2,6.46522e+06
svc,excepted_endpoints,32888
svc,exceptions,26
svc,hold_slack_ns,0.050815
svc,max_delays_ns,47.8125
svc,period_ns,7.8125
svc,power_mw,211.763
svc,setup_slack_ns,0.123172
svc,synth_cells,148440
svc,timed_endpoints,289000
svc,wire_length_um,1.36465e+07
svc_eco1,bench_block_cycles,129
svc_eco1,bench_mbist_cycles,5157
svc_eco1,bench_rotated_block_cycles,130
svc_eco1,cell_area_um2,3.11626e+06
svc_eco1,core_area_um2,6.32462e+06
svc_eco1,die_area_um2,6.46522e+06
svc_eco1,excepted_endpoints,32852
svc_eco1,exceptions,27
svc_eco1,hold_slack_ns,0.053493
svc_eco1,max_delays_ns,47.8125
svc_eco1,period_ns,7.8125
svc_eco1,power_mw,208.526
svc_eco1,setup_slack_ns,0.073142
svc_eco1,synth_cells,146913
svc_eco1,timed_endpoints,260101
svc_eco1,wire_length_um,1.28203e+07
