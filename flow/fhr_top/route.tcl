# fhr_top routing

source [file join [file dirname [info script]] keep_enable.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set port_views $::env(PORT_VIEWS)
set_thread_count $::env(THREADS)
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "route"}]
set rc_rules $platform/rcx_patterns.rules
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $port_views/fhr_port.lef

proc read_corner {corner {scene ""}} {
  global lib_dir port_views
  set process [dict get {slow SS fast FF} $corner]
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach tag {LVT RVT SLVT} {
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
    read_liberty {*}$option $lib_dir/asap7sc7p5t_INVBUF_${tag}_${process}_nldm_220122.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${process}_nldm_211120.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_AO_${tag}_${process}_nldm_211120.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_OA_${tag}_${process}_nldm_211120.lib.gz
  }
  read_liberty {*}$option $lib_dir/fakeram7_256x256.lib
  read_liberty {*}$option $port_views/fhr_port_$corner.lib
}

# Time one mode at one corner on the extracted wires
# Each session loads one corner, as sign-off does, because the forwarded
# egress clocks would mix the latencies of two corners in one session.
if {$step eq "timing"} {
  set mode $::env(TOP_MODE)
  set corner $::env(CORNER)
  read_corner $corner
  read_def $build/5_5_trim.def
  read_spef $build/5_5_trim.spef
  set ::clock_tree_built 1
  read_sdc constraints/fhr_top/$mode$::env(GRADE_SUFFIX).sdc
  set_propagated_clock [all_clocks]

  set report $build/reports/route_${mode}_$corner
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > ${report}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${report}_hold.rpt
  report_clock_skew -digits 1 > ${report}_skew.rpt
  report_clock_skew -hold -digits 1 >> ${report}_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_limits.rpt
  puts [format "timing: %-6s %-4s setup WNS %8.1f ps  TNS %10.1f ps" $mode $corner [worst_slack -max] [total_negative_slack -max]]
  puts [format "timing: %-6s %-4s hold  WNS %8.1f ps  TNS %10.1f ps" $mode $corner [worst_slack -min] [total_negative_slack -min]]

  # Insertion and skew of each clock with the derates taken off
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  foreach clock {core_clk time_clk} {
    foreach internal {0 1} {
      set option [expr {$internal ? "-include_internal_latency" : ""}]
      with_output_to_variable text {report_clock_latency -clock $clock -digits 1 {*}$option}
      if {[regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> first last spread]} {
        puts [format "timing: %-6s %-4s clock %-8s %-10s insertion %6.1f to %6.1f ps  skew %5.1f ps" \
          $mode $corner $clock [expr {$internal ? "partitions" : "top"}] $first $last $spread]
      }
    }
  }

  # Lead of each SRAM pair over its write and arbiter registers
  if {$clock ne "" && $mode ne "shift"} {
    for {set column 0} {$column < 8} {incr column} {
      set values {}
      foreach pin [get_pins "u_column$column.sram_*/CLK u_column$column.write_data*/CLK"] {
        lappend values [get_property $pin arrival_max_rise]
      }
      set registers [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set pair [get_property [lindex [get_pins u_column$column.u_pair.u_sram_a/clk] 0] arrival_max_rise]
      puts [format "timing: %-6s %-4s SRAM pair %d lead %5.1f ps" $mode $corner $column [expr {$registers - $pair}]]
    }
  }
  exit
}

# Load the repaired top at both corners
define_corners slow fast
read_corner slow slow
read_corner fast fast
read_def $build/4_3_shift.def
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/fhr_top/func25$::env(GRADE_SUFFIX).sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# The hold cells take the place of chains of small buffers in hold repair.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep the shift-mode hold buffers
# The functional repairs below do not hold-check the crossings on which they
# stand, and would size them or swap them to a faster threshold.
set channel [open $build/4_3_shift_buffers.txt]
set shift_buffers [split [string trim [read $channel]] \n]
close $channel
if {[llength $shift_buffers]} {
  set_dont_touch [get_cells $shift_buffers]
}
puts "route: [llength $shift_buffers] shift-mode hold buffers kept as they are"

# Route globally
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/logs/congestion.rpt -verbose
puts "route: global route done"

# Repair on the global routes
set setup_margin 0.0
set hold_margin 3.0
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
# Keep every buffer that stands
# The shift-mode hold buffers lie on crossings that the functional modes do
# not time, and setup repair would take them out again.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
keep_enable_fork
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
release_enable_fork
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_incremental.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_def $build/5_1_grt.def
puts "route: wrote $build/5_1_grt.def"

# Route in detail, and mend the markers left
# Signal wires start on M2, as in the partitions and in the global route, and
# reach the cells' M1 pins by vias: wires on M1 itself left pins in the
# crowded ingest band without access.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [file normalize $build/logs/route_drc.rpt] -verbose 1
set markers [finish_route]
puts "route: $markers markers left after mending"

# Route the nets of any marker left once more
# A short that the router cannot mend in place goes when both nets lose
# their wires and are routed again from fresh guides.
proc marker_nets {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name ni {VDD VSS}} {
          lappend names $name
        }
      }
    }
  }
  close $channel
  lsort -unique $names
}
if {$markers > 0} {
  # The rule check gives the spacing markers, and the router's own report
  # the opens too.
  drt::check_drc -output_file $build/logs/route_left.rpt
  set repair_nets [lsort -unique [concat [marker_nets $build/logs/route_left.rpt] [marker_nets $build/logs/route_drc.rpt]]]
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $repair_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # Touch one pin so that the incremental global route takes the net up
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [file normalize $build/logs/route_drc.rpt] -verbose 1
  set markers [finish_route]
  puts "route: $markers markers left after routing [llength $repair_nets] nets again"
}
write_def $build/5_2_route.def
puts "route: wrote $build/5_2_route.def"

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
write_def $build/5_3_fill.def
puts "route: wrote $build/5_3_fill.def"

# Check the rules on the filled layout
drt::check_drc -output_file $build/logs/fill_drc.rpt

# Extract the wires for timing
define_process_corner -ext_model_index 0 X
# A layout with a short or an open gets no parasitics, and the steps that
# need them stop at the missing file.
file delete $build/5_3_fill.spef
if {[catch {extract_parasitics -ext_model_file $rc_rules} message]} {
  puts "route: no parasitics: $message"
} else {
  write_spef $build/5_3_fill.spef
  puts "route: wrote $build/5_3_fill.spef"
}
