# fhr_top timing report

source flow/fhr_top/setup.tcl

# Read the placed layout and one mode
set layout [expr {[info exists ::env(TOP_DEF)] ? $::env(TOP_DEF) : "$build/3_3_place.def"}]
read_def $layout
read_sdc constraints/fhr_top/$mode$::env(GRADE_SUFFIX).sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Report each clock's worst setup path and the totals
set report $build/reports/$mode
file mkdir $report
report_checks -path_delay max -group_path_count 3 -digits 1 > $report/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.rpt
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [get_clocks $name]]
  if {[llength $paths]} {
    puts [format "report: %s setup %s worst %.1f ps" $mode $name [get_property [lindex $paths 0] slack]]
  }
}
puts [format "report: %s setup WNS %.1f ps TNS %.1f ps" $mode [worst_slack -max] [total_negative_slack -max]]
puts [format "report: %s hold WNS %.1f ps TNS %.1f ps" $mode [worst_slack -min] [total_negative_slack -min]]
