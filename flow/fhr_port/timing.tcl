# fhr_port timing of one mode

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# Load the placed partition
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $results/3_3_placed.def
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/timing_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/timing_${mode}_hold.rpt

# Sum slack by path group, one path per endpoint
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  set total [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -sort_by_slack] {
    set group [$path path_group_name]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $worst $group]} {
      dict set worst $group $slack
      dict set total $group 0.0
    }
    dict set worst $group [expr {min($slack, [dict get $worst $group])}]
    dict set total $group [expr {[dict get $total $group] + min($slack, 0.0)}]
  }
  foreach group [lsort [dict keys $worst]] {
    puts [format "timing: %-7s %-5s %-20s WNS %9.1f ps  TNS %11.1f ps" \
      $mode $check $group [dict get $worst $group] [dict get $total $group]]
  }
}
