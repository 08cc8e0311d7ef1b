name,figure,value
pornic_rtr,bench_cycles,3746
pornic_rtr,bench_port_throughput_pct,100
pornic_rtr,bench_steady_end_ns,2761.5
pornic_rtr,bench_steady_start_ns,983.7
pornic_rtr,cell_area_um2,5467.85
pornic_rtr,core_area_um2,105880
pornic_rtr,die_area_um2,107365
pornic_rtr,excepted_endpoints,856
pornic_rtr,exceptions,13
pornic_rtr,hold_slack_ns,0.008891
pornic_rtr,max_delays_ns,0.7
pornic_rtr,period_ns,0.8889
pornic_rtr,power_mw,378.045
pornic_rtr,setup_slack_ns,0.022551
pornic_rtr,synth_cells,23081
pornic_rtr,timed_endpoints,25134
pornic_rtr,wire_length_um,422218
rtr_port,bench_cycles,3746
rtr_port,bench_port_throughput_pct,100
rtr_port,bench_steady_end_ns,2761.5
rtr_port,bench_steady_start_ns,983.7
rtr_port,cell_area_um2,3156.18
rtr_port,core_area_um2,8078.95
rtr_port,die_area_um2,8875.84
rtr_port,excepted_endpoints,6524
rtr_port,exceptions,14
rtr_port,hold_slack_ns,0.006065
rtr_port,max_delays_ns,0.7
rtr_port,period_ns,0.8889
rtr_port,power_mw,41.2219
rtr_port,setup_slack_ns,0.038225
rtr_port,synth_cells,16299
rtr_port,timed_endpoints,20758
rtr_port,wire_length_um,102326
