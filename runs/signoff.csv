name,figure,value
fhr_port,bench_egress_gbps,199.22
fhr_port,cell_area_um2,6313.9
fhr_port,core_area_um2,9649.98
fhr_port,die_area_um2,10087.8
fhr_port,excepted_endpoints,1026
fhr_port,exceptions,14
fhr_port,hold_slack_ns,0.007369
fhr_port,max_delays_ns,1.176
fhr_port,period_ns,1.176
fhr_port,power_mw,5.82619
fhr_port,setup_slack_ns,0.124216
fhr_port,synth_cells,28382
fhr_port,timed_endpoints,61971
fhr_port,wire_length_um,207283
fhr_top,bench_egress_gbps,199.22
fhr_top,cell_area_um2,7051.65
fhr_top,core_area_um2,167157
fhr_top,die_area_um2,169230
fhr_top,excepted_endpoints,552
fhr_top,exceptions,15
fhr_top,hold_slack_ns,0.01574
fhr_top,max_delays_ns,1.176
fhr_top,period_ns,1.176
fhr_top,power_mw,157.64
fhr_top,setup_slack_ns,0.038306
fhr_top,synth_cells,25889
fhr_top,timed_endpoints,86833
fhr_top,wire_length_um,1.34485e+06
