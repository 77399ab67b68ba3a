# fhr_top clocks for its timing views

# The views describe the functional modes at 25G: the test controls are low
# and every partition runs its egress on its 25G clock. They set no driving
# cell, which would count into every arc of a view.
# core_clk runs at the period of the 1 GHz grade, at which the layout is
# built. The arcs of a view do not depend on the period, so the views serve
# the 850 MHz grade as well.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name time_clk -period 8138 [get_ports time_clk]
for {set port 0} {$port < 8} {incr port} {
  create_clock -name port_clk_25_$port -period 2560 [get_ports port_clk_25_$port]
  set_disable_timing [get_pins u_port$port/port_clk_10]
  set_disable_timing [get_pins u_port$port/scan_clk]
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
