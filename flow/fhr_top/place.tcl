# fhr_top placement

source flow/fhr_top/setup.tcl

# Read the floorplan
read_def $build/2_floorplan.def
set block [ord::get_db_block]

# Swap the top's own flops for scan flops
# The core and time domains each get one chain, on scan_in[0] and scan_in[1].
# Synchronizer stages stay plain.
source flow/scan.tcl
set scan_chains {
  {core u_core_clock_mux.u_cell scan_in[0] scan_out[0]}
  {time u_time_clock_mux.u_cell scan_in[1] scan_out[1]}
}
set scan_roots [lmap chain $scan_chains {lindex $chain 1}]
lassign [scan_swap_flops $block scan_en {\.stage\\?\[[0-9]+} $scan_roots] swapped left_plain
puts "place: $swapped flops swapped for scan flops, [llength $left_plain] left plain"

# Read the main mode once the scan flops stand under their final names
read_sdc constraints/fhr_top/$mode$::env(GRADE_SUFFIX).sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold the macros in place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Global placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
write_def $build/3_1_global.def
puts "place: wrote $build/3_1_global.def"

# Stitch the chains by location
# The top's flops stand in narrow upright channels and the ingest band, so the
# chains run up and down strips 12 um wide.
scan_stitch $block $scan_chains 12.0 x

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
# Buffer the scan enable and test mode nets too
# The constraints hold them constant in every mode. Timing then gives their
# nets no slew, and the repair would leave each one driving every scan flop
# through an unsized tree. They are freed for this repair alone.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -case_ports
set_case_analysis 0 $test_ports
repair_timing -setup
write_def $build/3_2_repair.def
puts "place: wrote $build/3_2_repair.def"

# Detailed placement
detailed_placement
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_def $build/3_3_place.def
puts "place: wrote $build/3_3_place.def"

# Slow-corner timing of the main mode
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
