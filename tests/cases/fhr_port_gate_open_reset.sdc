# fhr_port, 25G mode of the 1 GHz grade with the bounds on the reset synchronizers taken away

set mode func25
set grade 1ghz
source constraints/fhr_port/fhr_port.sdc
unset_path_exceptions -from [get_ports {core_rst_n port_rst_n}]
unset_path_exceptions -to [get_pins -hierarchical {*.stage[0]*/D}]
