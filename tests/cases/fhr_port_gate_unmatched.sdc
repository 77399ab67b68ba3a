# fhr_port, 25G mode of the 1 GHz grade with a constraint on a port that does not exist

set mode func25
set grade 1ghz
source constraints/fhr_port/fhr_port.sdc
set_input_delay 100.0 -clock core_clk [get_ports ring_rd_strobe]
