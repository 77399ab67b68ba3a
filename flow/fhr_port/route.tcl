# fhr_port routing

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "route"}]
set rc_rules $platform_dir/rcx_patterns.rules

# Load the cells
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# Time one mode at one corner on the extracted wires
# Each session loads one corner, as sign-off does, because the forwarded
# egress clock would mix the latencies of two corners in one session.
if {$step eq "timing"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set corner_key [dict get {slow _SS_ fast _FF_} $corner]
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ $corner_key] $lib]
  }
  read_def $results/5_3_fill.def
  read_spef $results/5_3_fill.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/route_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/route_${mode}_${corner}_hold.rpt
  report_clock_skew > $results/route_${mode}_${corner}_skew.rpt
  report_clock_skew -hold >> $results/route_${mode}_${corner}_skew.rpt
  report_clock_latency > $results/route_${mode}_${corner}_latency.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_${mode}_${corner}_limits.rpt

  # Sum slack by path group, one path per endpoint
  foreach {check delay} {setup max hold min} {
    set worst [dict create]
    set total [dict create]
    set failing [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -sort_by_slack] {
      set group [$path path_group_name]
      set slack [expr {[$path slack] * 1e12}]
      if {![dict exists $worst $group]} {
        dict set worst $group $slack
        dict set total $group 0.0
        dict set failing $group 0
      }
      dict set worst $group [expr {min($slack, [dict get $worst $group])}]
      if {$slack < 0.0} {
        dict set total $group [expr {[dict get $total $group] + $slack}]
        dict incr failing $group
      }
    }
    foreach group [lsort [dict keys $worst]] {
      puts [format "timing: %-6s %-4s %-5s %-22s WNS %8.1f ps  TNS %10.1f ps  %5d failing" \
        $mode $corner $check $group [dict get $worst $group] [dict get $total $group] [dict get $failing $group]]
    }
  }

  # Insertion delay and skew of each clock at its registers
  # The derates are taken off first, so that the spread is that of the tree
  # alone and not the 5% that the constraints add on either side.
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text {report_clock_latency -clock $name -digits 1}
    if {[regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> first last spread]} {
      puts [format "timing: %-6s %-4s clock %-22s insertion %6.1f to %6.1f ps  skew %5.1f ps" \
        $mode $corner $name $first $last $spread]
    }
  }
  exit
}

# Load the repaired partition at both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_def $results/4_2_repaired.def
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route globally
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer 0.25
global_route -congestion_report_file $results/logs/congestion.rpt -verbose
puts "route: global route done"

# Repair on the global routes
# The repairs stand inside an incremental session, so only the nets that they
# touch are routed again when it closes.
set setup_margin 0.0
set hold_margin 10.0
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
# Keep a third of the slew limit in hand
# Extracted wires after detailed routing load the drivers more than the global
# routes do. The scan enable and test mode nets are freed from their constant
# for this repair, as in placement.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 30 -cap_margin 20 -case_ports
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/logs/congestion_incremental.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_def $results/5_1_grt.def
puts "route: wrote $results/5_1_grt.def"

# Route in detail
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer \
  -output_drc [file normalize $results/logs/route_drc.rpt] -verbose 1
write_def $results/5_2_route.def
puts "route: wrote $results/5_2_route.def"

# Fill the rows
# Each threshold flavour has its own implant layer, so every flavour needs its
# own fillers.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_def $results/5_3_fill.def
puts "route: wrote $results/5_3_fill.def"

# Check the rules on the filled layout
drt::check_drc -output_file $results/logs/fill_drc.rpt

# Extract the wires for timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $results/5_3_fill.spef
read_spef $results/5_3_fill.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_clock_skew -hold
puts "route: wrote $results/5_3_fill.spef"

# Count the logic cells by threshold flavour
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DECAP|FILLER|TAPCELL)} $name] && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}
set logic_cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "route: %d cells, %d RVT, %d LVT, %d SLVT (%.1f%% SLVT)" $logic_cells \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
  [expr {100.0 * [dict get $flavours SL] / $logic_cells}]]
