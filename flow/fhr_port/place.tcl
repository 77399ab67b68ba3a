# fhr_port placement

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Load the power grid
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $results/2_2_pdn.def
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

# Insert taps and end caps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
global_connect

source [file join [file dirname [info script]] .. scan.tcl]

set roots {}
foreach chain $scan_chains {
  lappend roots [lindex $chain 1]
}

# Swap the flops of each scan domain for scan flops
lassign [scan_swap_flops $block $scan_enable_port $scan_skip_pattern $roots] swapped left_plain
puts "place: $swapped flops swapped for scan flops"
if {[llength $left_plain]} {
  puts "place: [llength $left_plain] flops outside the scan domains, such as [lindex $left_plain 0]"
}
write_def $results/3_1_scan.def

# Read the constraints once the scan flops stand under their final names
read_sdc $::env(SDC_FILE)

# Place globally for timing
global_placement -timing_driven -density $place_density
write_def $results/3_2_global.def

# Stitch each chain by location
scan_stitch $block $scan_chains 5.4

# Take off the buffers that placement left on the input ports
# Timing-driven global placement can put a buffer on an input port, which the
# port buffering then passes by and the tree step's repair takes out, so the
# port meets logic directly.
set port_rebuffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match rebuffer* $name]} {
      lappend port_rebuffers $name
    }
  }
}
if {[llength $port_rebuffers]} {
  remove_buffers {*}$port_rebuffers
}
puts "place: [llength $port_rebuffers] buffers taken off input ports"

# Buffer the ports
# Each input then loads the top's wire with one cell, and each output leaves
# through a cell of known strength, as the partition's timing view assumes.
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
# The scan enable and test mode nets are buffered too.
# The constraints hold them constant in every mode. Timing then gives their
# nets no slew, and the repair would leave each one driving every scan flop
# through an unsized tree. They are freed for this repair alone.
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -case_ports
set_case_analysis 0 $test_ports

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the main mode
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {fanout} -digits 1

# Save the placed partition
write_def $results/3_3_placed.def
write_verilog $results/3_3_placed.v
puts "place: wrote $results/3_3_placed.def"

# Write the netlist for the equivalence check without the scan outputs
foreach chain $scan_chains {
  set out_term [$block findBTerm [lindex $chain 3]]
  odb::dbBTerm_destroy $out_term
}
write_verilog $results/3_3_placed_functional.v
