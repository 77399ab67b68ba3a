# fhr_port clocks for its timing views

# The views serve every mode of the top, so both port clocks reach the rate
# mux and scan_clk reaches the test muxes. Each mode of the top cuts the
# partition's clock pins that it does not use.
# core_clk runs at the period of the 1 GHz grade, at which the layout is
# built. The arcs of a view do not depend on the period, so the views serve
# the 850 MHz grade as well.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name port_clk_25 -period 2560 [get_ports port_clk_25]
create_clock -name port_clk_10 -period 6400 [get_ports port_clk_10]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The views describe the functional paths, with the scan enable low.
set_case_analysis 0 [get_ports scan_en]
