# fhr_top constraints

# Times are in ps and loads in fF, the units of the ASAP7 libraries. The mode
# file sets fhr_mode to func25, func10 or shift, and fhr_grade to 850 (core_clk
# at 850 MHz) or 1ghz (the 1 GHz speed grade), before it sources this file.
# Only the core period and its setup uncertainty, 3% of the period, follow the
# grade.
switch $fhr_grade {
  850 {
    set core_period 1176
    set core_setup_uncertainty 35.3
  }
  1ghz {
    set core_period 1000
    set core_setup_uncertainty 30.0
  }
  default {
    error "fhr_top.sdc: unknown grade $fhr_grade"
  }
}

set port_count 8

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]

# Timing reference clock
create_clock -name time_clk -period 8138 [get_ports time_clk]
set_clock_uncertainty -setup 244.2 [get_clocks time_clk]

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]

# Port clocks
for {set port 0} {$port < $port_count} {incr port} {
  create_clock -name port_clk_25_$port -period 2560 [get_ports port_clk_25_$port]
  create_clock -name port_clk_10_$port -period 6400 [get_ports port_clk_10_$port]
  set_clock_uncertainty -setup 76.8 [get_clocks port_clk_25_$port]
  set_clock_uncertainty -setup 192 [get_clocks port_clk_10_$port]
}

# Clocks at the partitions
switch $fhr_mode {
  func25 {
    set egress_prefix port_clk_25
    set idle_pins {port_clk_10 scan_clk}
  }
  func10 {
    set egress_prefix port_clk_10
    set idle_pins {port_clk_25 scan_clk}
  }
  default {
    set egress_prefix scan_clk
    set idle_pins {port_clk_25 port_clk_10}
  }
}
for {set port 0} {$port < $port_count} {incr port} {
  foreach pin $idle_pins {
    # Each partition runs its egress on one clock in this mode, so the arcs
    # of its other clock pins are cut, where they would reach egress_clk as data.
    set_disable_timing [get_pins u_port$port/$pin]
  }
}

# Forwarded egress clocks
for {set port 0} {$port < $port_count} {incr port} {
  set master [expr {$fhr_mode eq "shift" ? "scan_clk" : "${egress_prefix}_$port"}]
  set egress_period [get_property [get_clocks $master] period]
  create_generated_clock -name ${egress_prefix}_egress$port \
    -source [get_pins u_port$port/egress_clk] -master_clock [get_clocks $master] \
    -divide_by 1 [get_ports egress${port}_clk]
  set_clock_uncertainty -setup [expr {0.03 * $egress_period}] [get_clocks ${egress_prefix}_egress$port]
}

set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
if {$fhr_mode eq "shift"} {
  # Shift holds both test controls high, so every register runs on scan_clk.
  # The scan flops' D-pin checks carry no condition on SE in the library, so
  # shift times the functional D paths as well. They are kept rather than cut:
  # a false path on them would rest on every SE pin being held by scan_en, and
  # the hold padding that they ask for goes on each register's own branch.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional modes hold both test controls low.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

if {$fhr_mode eq "shift"} {
  # Tester interface
  # In shift the tester drives and samples every data port on scan_clk.
  set shift_io [at_mean_arrival scan_clk]
  set shift_inputs [get_ports {ingest_tdata[*] ingest_tkeep[*] ingest_tuser[*] ingest_tlast ingest_tvalid
    resp_tready time_ref_valid time_ref_symbol[*] egress*_tready scan_in[*]}]
  set_input_delay {*}$shift_io -max 4000 $shift_inputs
  set_input_delay {*}$shift_io -min 0 $shift_inputs
  set shift_outputs [get_ports {ingest_tready resp_tdata[*] resp_tkeep[*] resp_tlast resp_tvalid
    egress*_tdata[*] egress*_tkeep[*] egress*_tuser[*] egress*_tlast egress*_tvalid scan_out[*]}]
  set_output_delay {*}$shift_io -max 4000 $shift_outputs
  set_output_delay {*}$shift_io -min 0 $shift_outputs
} else {
  # Ingest and response interfaces
  set core_io [at_mean_arrival core_clk]
  set ingest_inputs [get_ports {ingest_tdata[*] ingest_tkeep[*] ingest_tuser[*] ingest_tlast ingest_tvalid}]
  set_input_delay {*}$core_io -max 530 $ingest_inputs
  set_input_delay {*}$core_io -min 0 $ingest_inputs
  set_output_delay {*}$core_io -max 590 [get_ports ingest_tready]
  set_output_delay {*}$core_io -min 0 [get_ports ingest_tready]

  set resp_outputs [get_ports {resp_tdata[*] resp_tkeep[*] resp_tlast resp_tvalid}]
  set_output_delay {*}$core_io -max 530 $resp_outputs
  set_output_delay {*}$core_io -min 0 $resp_outputs
  set_input_delay {*}$core_io -max 590 [get_ports resp_tready]
  set_input_delay {*}$core_io -min 0 [get_ports resp_tready]

  # Timing reference interface
  # The reference sends time_clk with its data, so the budget counts from the clock pin.
  set time_inputs [get_ports {time_ref_valid time_ref_symbol[*]}]
  set_input_delay -clock time_clk -max 3255.2 $time_inputs
  set_input_delay -clock time_clk -min 0 $time_inputs

  # Egress interfaces
  for {set port 0} {$port < $port_count} {incr port} {
    set egress_clock [get_clocks ${egress_prefix}_egress$port]
    set egress_outputs [get_ports "egress${port}_tdata\[*\] egress${port}_tkeep\[*\] egress${port}_tuser\[*\] egress${port}_tlast egress${port}_tvalid"]
    set_output_delay -clock $egress_clock -max [expr {0.45 * $egress_period}] $egress_outputs
    set_output_delay -clock $egress_clock -min 0 $egress_outputs
    set_input_delay -clock $egress_clock -max [expr {0.5 * $egress_period}] [get_ports egress${port}_tready]
    set_input_delay -clock $egress_clock -min 0 [get_ports egress${port}_tready]
  }

  # Scan interface
  # The chains do not shift while scan_en is low, so in the functional modes
  # the scan ports only need their wires bounded, with no hold check.
  set scan_inputs [get_ports {scan_in[*]}]
  set scan_outputs [get_ports {scan_out[*]}]
  set_max_delay -ignore_clock_latency $core_period -from $scan_inputs
  set_false_path -hold -from $scan_inputs
  # The chain outputs are idle in the same way.
  set_max_delay -ignore_clock_latency $core_period -to $scan_outputs
  set_false_path -hold -to $scan_outputs
}

# Asynchronous resets
set resets [get_ports {core_rst_n time_rst_n port_rst_n_*}]
# Each reset is asserted asynchronously and released through a synchronizer
# in every domain that it reaches, so its wire only needs to arrive within a
# core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# Time to core crossing
# The tick count crosses as a Gray code and the offset by a handshake, so the
# bits must arrive within one core period of each other and hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks time_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks time_clk] -to [get_clocks core_clk]
# The offset handshake returns its acknowledge through a synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks time_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks time_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
