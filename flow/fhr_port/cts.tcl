# fhr_port clock tree

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Load the placed partition at both corners
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_def $results/3_3_placed.def
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Estimate clock wires on M5
# The platform's clock value (51 ohm/um) is more than twice M5's own, and it
# would size the tree for a resistance that the router never gives it.
set_wire_rc -clock -layer M5

# Build the trees
# Super-low-threshold buffers take about a quarter off the latency of a
# regular-threshold tree, and with it a quarter of the spread that OCV puts
# between a pin's early and late arrival. The top's insertion budget needs
# both, and the few hundred buffers hardly count in the partition's SLVT share.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew 60.0
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Drive egress_clk from the leaf of the egress registers
# The tree leaves the port on the root net, about 200 ps ahead of the
# registers that it forwards, and egress_tready would then miss hold by that
# much. On the leaf net the port shows the registers' own edge.
set block [ord::get_db_block]
set egress_leaf [get_nets -of_objects [get_pins {u_egress.out_valid*/CLK}]]
set egress_net [$block findNet [get_full_name $egress_leaf]]
set egress_term [$block findBTerm egress_clk]
$egress_term disconnect
$egress_term connect $egress_net
puts "cts: egress_clk now on [$egress_net getName]"

# Give the port's name to the leaf net
# A netlist joins a port to the net of its own name, so a root net that kept
# egress_clk would be driven by the clock mux and by the leaf buffer at once,
# in a loop through the tree.
set root_net [$block findNet egress_clk]
$root_net rename egress_clk_root
$egress_net rename egress_clk
puts "cts: root net renamed [$root_net getName], leaf net renamed [$egress_net getName]"

detailed_placement
check_placement -verbose

# Report the trees
estimate_parasitics -placement
report_cts
report_clock_latency
report_clock_skew
report_clock_skew -hold
write_def $results/4_1_cts.def
puts "cts: wrote $results/4_1_cts.def"

# Count the port budgets from the tree
# The boundary delays hang on the mean clock arrival, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: constraints read again with the tree built"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair setup, then hold
set setup_margin 0.0
set hold_margin 10.0
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the repaired partition
estimate_parasitics -placement
report_design_area
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_def $results/4_2_repaired.def
puts "cts: wrote $results/4_2_repaired.def"
