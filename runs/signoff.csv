name,figure,value
fhr_port,bench_egress_gbps,199.22
fhr_port,cell_area_um2,6323.48
fhr_port,core_area_um2,9758.16
fhr_port,die_area_um2,10198.9
fhr_port,excepted_endpoints,1026
fhr_port,exceptions,14
fhr_port,hold_slack_ns,0.007605
fhr_port,max_delays_ns,1.176
fhr_port,period_ns,1.176
fhr_port,power_mw,5.8343
fhr_port,setup_slack_ns,0.147425
fhr_port,synth_cells,29019
fhr_port,timed_endpoints,61971
fhr_port,wire_length_um,207992
fhr_port_1ghz,bench_egress_gbps,199.39
fhr_port_1ghz,cell_area_um2,6323.48
fhr_port_1ghz,core_area_um2,9758.16
fhr_port_1ghz,die_area_um2,10198.9
fhr_port_1ghz,excepted_endpoints,1026
fhr_port_1ghz,exceptions,14
fhr_port_1ghz,hold_slack_ns,0.007605
fhr_port_1ghz,max_delays_ns,1
fhr_port_1ghz,period_ns,1
fhr_port_1ghz,power_mw,6.7128
fhr_port_1ghz,setup_slack_ns,0.082325
fhr_port_1ghz,synth_cells,29019
fhr_port_1ghz,timed_endpoints,61971
fhr_port_1ghz,wire_length_um,207992
fhr_top,bench_egress_gbps,199.22
fhr_top,cell_area_um2,6933.74
fhr_top,core_area_um2,168140
fhr_top,die_area_um2,170217
fhr_top,excepted_endpoints,552
fhr_top,exceptions,15
fhr_top,hold_slack_ns,0.010241
fhr_top,max_delays_ns,1.176
fhr_top,period_ns,1.176
fhr_top,power_mw,157.726
fhr_top,setup_slack_ns,0.183395
fhr_top,synth_cells,26032
fhr_top,timed_endpoints,87133
fhr_top,wire_length_um,1.3631e+06
fhr_top_1ghz,bench_egress_gbps,199.39
fhr_top_1ghz,cell_area_um2,6933.74
fhr_top_1ghz,core_area_um2,168140
fhr_top_1ghz,die_area_um2,170217
fhr_top_1ghz,excepted_endpoints,552
fhr_top_1ghz,exceptions,15
fhr_top_1ghz,hold_slack_ns,0.010241
fhr_top_1ghz,max_delays_ns,1
fhr_top_1ghz,period_ns,1
fhr_top_1ghz,power_mw,181.42
fhr_top_1ghz,setup_slack_ns,0.012695
fhr_top_1ghz,synth_cells,26032
fhr_top_1ghz,timed_endpoints,87133
fhr_top_1ghz,wire_length_um,1.3631e+06
