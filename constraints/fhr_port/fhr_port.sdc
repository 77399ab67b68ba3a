# fhr_port constraints

# Grade
# The mode file sets grade to 850 (core_clk at 850 MHz) or 1ghz (the 1 GHz
# speed grade), and mode to func25, func10 or shift. Only the core period and
# its setup uncertainty, 3% of the period, follow the grade.
switch $grade {
  850 {
    set core_period 1176.0
    set core_setup_uncertainty 35.3
  }
  1ghz {
    set core_period 1000.0
    set core_setup_uncertainty 30.0
  }
  default {
    error "fhr_port.sdc: unknown grade $grade"
  }
}

# Mode
set scan_period 10000.0
switch $mode {
  func25 {
    set port_master port_clk_25
    set port_clock port_clk_25_mux
    set port_period 2560.0
  }
  func10 {
    set port_master port_clk_10
    set port_clock port_clk_10_mux
    set port_period 6400.0
  }
  shift {
    set port_master scan_clk
    set port_clock scan_clk
    set port_period $scan_period
  }
  default {
    error "fhr_port.sdc: unknown mode $mode"
  }
}

# Source clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name port_clk_25 -period 2560.0 [get_ports port_clk_25]
create_clock -name port_clk_10 -period 6400.0 [get_ports port_clk_10]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# Test controls
# test_mode selects scan_clk at the test muxes of both clock roots and opens
# the clock gates, and scan_en selects the scan inputs of the flops. Both are
# static in every mode.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Rate mux output
# Each rate mode times one half of the glitch-free mux, so the arc of the
# other half into the merging OR gate is cut. The mux itself keeps the two
# halves from driving the output together. The restart mark merges the same
# halves: each half's mark is low while the other half drives the output, so
# its arc is cut in the same mode.
if {$mode eq "func25"} {
  set_disable_timing -from B -to Y [get_cells u_rate_mux.u_merge]
  set_disable_timing -from B -to Y [get_cells u_rate_mux.u_restart_merge]
  create_generated_clock -name $port_clock -source [get_ports $port_master] \
    -master_clock $port_master -divide_by 1 [get_pins u_rate_mux.u_merge/Y]
} elseif {$mode eq "func10"} {
  set_disable_timing -from A -to Y [get_cells u_rate_mux.u_merge]
  set_disable_timing -from A -to Y [get_cells u_rate_mux.u_restart_merge]
  create_generated_clock -name $port_clock -source [get_ports $port_master] \
    -master_clock $port_master -divide_by 1 [get_pins u_rate_mux.u_merge/Y]
}

# Forwarded egress clock
# The MAC samples the egress stream on egress_clk, so the egress budgets count
# from this output port.
set egress_clock ${port_clock}_egress
if {$mode eq "shift"} {
  set egress_clock scan_clk_egress
}
create_generated_clock -name $egress_clock -source [get_pins u_port_clock_mux.u_cell/Y] \
  -master_clock $port_clock -divide_by 1 [get_ports egress_clk]

# Uncertainty: 3% of each period for setup, rounded up to 0.1 ps, and 8 ps for hold
set setup_uncertainty [dict create core_clk $core_setup_uncertainty port_clk_25 76.8 port_clk_10 192.0 scan_clk 300.0]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {root value} $setup_uncertainty {
    if {[string match $root* $name]} {
      set_clock_uncertainty -setup $value $clock
    }
  }
  set_clock_uncertainty -hold 8.0 $clock
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set core_inputs [get_ports {ring_rd_data* ring_wr_* cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_eaxc_enable* core_time*}]
set core_outputs [get_ports {ring_rd_valid ring_rd_addr* ring_free_* cfg_rvalid cfg_rdata* cfg_rerror port_active}]
set egress_outputs [get_ports {egress_tdata* egress_tkeep* egress_tuser* egress_tlast egress_tvalid}]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_max_transition 160.0 [current_design]

source /opt/signoff/sdc.tcl

# Core side of the boundary
# The top and the partition each own 40% of the core period, so the far side
# takes the other 60%, counted from the mean clock arrival at the registers.
set core_side_clock core_clk
set core_side_period $core_period
if {$mode eq "shift"} {
  set core_side_clock scan_clk
  set core_side_period $scan_period
}
set outside [at_mean_arrival $core_side_clock]
set boundary_delay [expr {0.6 * $core_side_period}]
set_input_delay {*}$outside -max $boundary_delay $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $boundary_delay $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Egress stream against the forwarded clock
set_output_delay -clock $egress_clock -max [expr {0.45 * $port_period}] $egress_outputs
set_output_delay -clock $egress_clock -min 0.0 $egress_outputs
set_input_delay -clock $egress_clock -max [expr {0.5 * $port_period}] [get_ports egress_tready]
set_input_delay -clock $egress_clock -min 0.0 [get_ports egress_tready]

# Scan ports
# Each chain stays in one clock domain, so outside shift its ports are timed
# in that domain like the rest of the boundary.
if {$mode eq "shift"} {
  set chain_clocks [list scan_clk $scan_period scan_clk $scan_period]
} else {
  set chain_clocks [list core_clk $core_period $port_clock $port_period]
}
foreach {clock period} $chain_clocks chain {0 1} {
  set chain_outside [at_mean_arrival $clock]
  set chain_delay [expr {0.6 * $period}]
  set_input_delay {*}$chain_outside -max $chain_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max $chain_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Resets and crossings
# The bound on every asynchronous input and crossing is one core period, the
# shortest clock on either side of any crossing in the partition.
set crossing_bound $core_period

# Both resets are asserted asynchronously and released through a reset
# synchronizer in each clock that they reach. Bound the skew of their arrival.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}]
# The reset synchronizers own the removal timing, so no hold check applies.
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}]

# Every path into the first stage of a synchronizer comes from another clock
# domain or from a reset. Bound it to keep Gray codes and handshakes coherent.
set sync_inputs [get_pins -hierarchical {*.stage[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
# The first stage resolves metastability, so no hold check applies.
set_false_path -hold -to $sync_inputs

# FIFO rows are written in the core domain and read into the head register in
# the port domain only after the write pointer has crossed its synchronizer.
set fifo_rows [get_cells {u_fifo.g_row[*].stored[*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_rows -to [get_cells {u_fifo.read_*}]
# The rows hold still while the head register loads, so no hold check applies.
set_false_path -hold -from $fifo_rows -to [get_cells {u_fifo.read_*}]

# The late-count sample is held in the port domain until its request has been
# seen and acknowledged, and the core copy loads only in between.
set late_count_hold [get_cells {u_late_count_sync.hold[*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $late_count_hold -to [get_cells {u_late_count_sync.copy[*}]
# The sample holds still while the copy loads, so no hold check applies.
set_false_path -hold -from $late_count_hold -to [get_cells {u_late_count_sync.copy[*}]
