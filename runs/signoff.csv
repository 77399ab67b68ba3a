name,figure,value
fhr_port,bench_egress_gbps,198.99
fhr_port,cell_area_um2,6805.94
fhr_port,core_area_um2,10190.1
fhr_port,die_area_um2,10639.8
fhr_port,excepted_endpoints,1014
fhr_port,exceptions,14
fhr_port,hold_slack_ns,0.002084
fhr_port,max_delays_ns,1.176
fhr_port,period_ns,1.176
fhr_port,power_mw,6.37269
fhr_port,setup_slack_ns,0.133657
fhr_port,synth_cells,30541
fhr_port,timed_endpoints,63810
fhr_port,wire_length_um,223039
