# fhr_top placement

source flow/fhr_top/setup.tcl

# Read the floorplan and the main mode
read_def $build/2_floorplan.def
read_sdc constraints/fhr_top/$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold the macros in place
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Global placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
write_def $build/3_1_global.def
puts "place: wrote $build/3_1_global.def"

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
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
