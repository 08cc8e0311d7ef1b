name,figure,value
pornic_rtr,bench_cycles,3287
pornic_rtr,bench_port_throughput_pct,99.8
pornic_rtr,bench_steady_end_ns,2267.2
pornic_rtr,bench_steady_start_ns,489.4
pornic_rtr,cell_area_um2,5483.74
pornic_rtr,core_area_um2,105880
pornic_rtr,die_area_um2,107365
pornic_rtr,excepted_endpoints,856
pornic_rtr,exceptions,13
pornic_rtr,hold_slack_ns,0.005483
pornic_rtr,max_delays_ns,0.7
pornic_rtr,period_ns,0.8889
pornic_rtr,power_mw,379.532
pornic_rtr,setup_slack_ns,0.043854
pornic_rtr,synth_cells,23156
pornic_rtr,timed_endpoints,25134
pornic_rtr,wire_length_um,421543
pornic_rtr_eco,bench_cycles,3287
pornic_rtr_eco,bench_port_throughput_pct,99.8
pornic_rtr_eco,bench_steady_end_ns,2267.2
pornic_rtr_eco,bench_steady_start_ns,489.4
pornic_rtr_eco,cell_area_um2,5518.54
pornic_rtr_eco,core_area_um2,105880
pornic_rtr_eco,die_area_um2,107365
pornic_rtr_eco,excepted_endpoints,856
pornic_rtr_eco,exceptions,13
pornic_rtr_eco,hold_slack_ns,0.00892
pornic_rtr_eco,max_delays_ns,0.7
pornic_rtr_eco,period_ns,0.8889
pornic_rtr_eco,power_mw,378.793
pornic_rtr_eco,setup_slack_ns,0.038306
pornic_rtr_eco,synth_cells,23108
pornic_rtr_eco,timed_endpoints,25134
pornic_rtr_eco,wire_length_um,422630
rtr_port,bench_cycles,3287
rtr_port,bench_port_throughput_pct,99.8
rtr_port,bench_steady_end_ns,2267.2
rtr_port,bench_steady_start_ns,489.4
rtr_port,cell_area_um2,3141.44
rtr_port,core_area_um2,8078.95
rtr_port,die_area_um2,8875.84
rtr_port,excepted_endpoints,6648
rtr_port,exceptions,14
rtr_port,hold_slack_ns,0.001815
rtr_port,max_delays_ns,0.7
rtr_port,period_ns,0.8889
rtr_port,power_mw,41.4909
rtr_port,setup_slack_ns,0.050111
rtr_port,synth_cells,16190
rtr_port,timed_endpoints,20938
rtr_port,wire_length_um,104167
