name,figure,value
fhr_port,bench_egress_gbps,198.99
fhr_port,cell_area_um2,6822.24
fhr_port,core_area_um2,10190.1
fhr_port,die_area_um2,10639.8
fhr_port,excepted_endpoints,1014
fhr_port,exceptions,14
fhr_port,hold_slack_ns,0.008441
fhr_port,max_delays_ns,1.176
fhr_port,period_ns,1.176
fhr_port,power_mw,6.31138
fhr_port,setup_slack_ns,0.132014
fhr_port,synth_cells,30581
fhr_port,timed_endpoints,63810
fhr_port,wire_length_um,218843
fhr_top,bench_egress_gbps,198.99
fhr_top,cell_area_um2,7724.66
fhr_top,core_area_um2,170321
fhr_top,die_area_um2,172409
fhr_top,excepted_endpoints,552
fhr_top,exceptions,15
fhr_top,hold_slack_ns,0.014498
fhr_top,max_delays_ns,1.176
fhr_top,period_ns,1.176
fhr_top,power_mw,162.689
fhr_top,setup_slack_ns,0.012755
fhr_top,synth_cells,25889
fhr_top,timed_endpoints,86833
fhr_top,wire_length_um,1.50182e+06
