# fhr_top unit synthesized alone

# Times are in ps. The lines written above this file set unit_clocks to pairs
# of a clock port of the unit and the period of the top's clock that drives it.

# Clocks
foreach {port period} $unit_clocks {
  create_clock -name $port -period $period [get_ports $port]
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $port]
}
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
set test_ports [get_ports -quiet test_mode]
if {[llength $test_ports]} {
  set_case_analysis 0 $test_ports
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Time to core crossing
# A unit with both clocks gets the top's bound of one core period, because the
# edges of the two clocks would otherwise set a far tighter one.
if {[llength [get_clocks -quiet time_clk]] && [llength [get_clocks -quiet core_clk]]} {
  set core_period [get_property [get_clocks core_clk] period]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks time_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks time_clk] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks time_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks time_clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells -quiet */fakeram7_256x256]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}
