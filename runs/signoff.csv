name,figure,value
fhr_port,bench_egress_gbps,199.03
fhr_port,cell_area_um2,6411.67
fhr_port,core_area_um2,9887.98
fhr_port,die_area_um2,10332.3
fhr_port,excepted_endpoints,1122
fhr_port,exceptions,16
fhr_port,hold_slack_ns,0.009066
fhr_port,max_delays_ns,1.176
fhr_port,period_ns,1.176
fhr_port,power_mw,6.55758
fhr_port,setup_slack_ns,0.163102
fhr_port,synth_cells,29455
fhr_port,timed_endpoints,62829
fhr_port,wire_length_um,206752
fhr_port_1ghz,bench_egress_gbps,198.97
fhr_port_1ghz,cell_area_um2,6411.67
fhr_port_1ghz,core_area_um2,9887.98
fhr_port_1ghz,die_area_um2,10332.3
fhr_port_1ghz,excepted_endpoints,1122
fhr_port_1ghz,exceptions,16
fhr_port_1ghz,hold_slack_ns,0.009066
fhr_port_1ghz,max_delays_ns,1
fhr_port_1ghz,period_ns,1
fhr_port_1ghz,power_mw,6.832
fhr_port_1ghz,setup_slack_ns,0.098002
fhr_port_1ghz,synth_cells,29455
fhr_port_1ghz,timed_endpoints,62829
fhr_port_1ghz,wire_length_um,206752
fhr_top,bench_egress_gbps,199.03
fhr_top,cell_area_um2,6892.65
fhr_top,core_area_um2,169320
fhr_top,die_area_um2,171400
fhr_top,excepted_endpoints,552
fhr_top,exceptions,15
fhr_top,hold_slack_ns,0.006165
fhr_top,max_delays_ns,1.176
fhr_top,period_ns,1.176
fhr_top,power_mw,163.26
fhr_top,setup_slack_ns,0.198277
fhr_top,synth_cells,26239
fhr_top,timed_endpoints,87133
fhr_top,wire_length_um,1.35513e+06
fhr_top_1ghz,bench_egress_gbps,198.97
fhr_top_1ghz,cell_area_um2,6892.65
fhr_top_1ghz,core_area_um2,169320
fhr_top_1ghz,die_area_um2,171400
fhr_top_1ghz,excepted_endpoints,552
fhr_top_1ghz,exceptions,15
fhr_top_1ghz,hold_slack_ns,0.006165
fhr_top_1ghz,max_delays_ns,1
fhr_top_1ghz,period_ns,1
fhr_top_1ghz,power_mw,183.003
fhr_top_1ghz,setup_slack_ns,0.027577
fhr_top_1ghz,synth_cells,26239
fhr_top_1ghz,timed_endpoints,87133
fhr_top_1ghz,wire_length_um,1.35513e+06
