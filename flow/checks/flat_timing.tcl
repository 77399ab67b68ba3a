# Flat timing of fhr_top with its partitions

source [file join [file dirname [info script]] .. fhr_port settings.tcl]
set_thread_count $::env(THREADS)
set step [expr {[info exists ::env(CHECK_STEP)] ? $::env(CHECK_STEP) : "timing"}]

# Write the netlist of a layout
# A routed layout is kept as DEF, so the flat session takes its netlist from
# there. With ESTIMATE_SPEF the wires of an unrouted layout are estimated from
# placement and written as SPEF, which serves only to try the checks on it.
if {$step eq "netlist"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $::env(EXTRA_LEFS)] {
    read_lef $lef
  }
  set estimate [expr {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""}]
  if {$estimate} {
    foreach lib [concat $slow_libs $::env(EXTRA_LIBS)] {
      read_liberty $lib
    }
  }
  read_def $::env(LAYOUT_DEF)
  write_verilog $::env(NETLIST)
  puts "flat: wrote $::env(NETLIST) from $::env(LAYOUT_DEF)"
  if {$estimate} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
    puts "flat: wrote $::env(ESTIMATE_SPEF), wires estimated from placement"
  }
  exit
}

# Check the inputs
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/fhr_top/$mode$::env(GRADE_SUFFIX).sdc"}]
foreach input [list $::env(TOP_NETLIST) $::env(PORT_NETLIST) $::env(TOP_SPEF) $::env(PORT_SPEF) $sdc_file] {
  if {![file readable $input]} {
    error "flat: cannot read $input"
  }
}

# Load one corner
# Only the cell libraries and the SRAM's are read. A timing view of the
# partition would stand in for its netlist and hide its registers.
set corner_key [dict get {slow _SS_ fast _FF_} $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ $corner_key] $lib]
}
read_liberty $lib_dir/fakeram7_256x256.lib

# Link the top over the partition's netlist
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PORT_NETLIST)
link_design -hier fhr_top
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] && [get_property $cell ref_name] eq "fhr_port"} {
    lappend copies [get_full_name $cell]
  }
}
if {[llength $copies] != 8} {
  error "flat: expected 8 copies of fhr_port, found [llength $copies] ($copies)"
}
puts "flat: $mode $corner, fhr_top with [llength $copies] copies of fhr_port, [llength [get_cells -hierarchical *]] cells"

# Read the extracted wires of the top and of each copy
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PORT_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat: no parasitic annotation count in:\n$annotation"
}
set net_count [llength [get_nets -hierarchical *]]
puts [format "flat: %d of %d nets have no wires in the SPEF files" $unannotated $net_count]
if {$unannotated > 0.01 * $net_count} {
  error "flat: more than 1% of the nets have no parasitics, so a SPEF file does not match its netlist"
}

# Read the top's constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Partition exceptions in each copy
# The top's constraints see a partition through its timing view, which holds
# the partition's own exceptions. Flat, each copy needs them again, as the
# partition's constraints give them: the rate mux arcs of the unused rate,
# and the crossings bounded to one core period of the grade with no hold check.
set crossing_bound [get_property [get_clocks core_clk] period]
foreach copy $copies {
  switch $mode {
    func25 {
      set_disable_timing -from B -to Y [get_cells $copy/u_rate_mux.u_merge]
      set_disable_timing -from B -to Y [get_cells $copy/u_rate_mux.u_restart_merge]
    }
    func10 {
      set_disable_timing -from A -to Y [get_cells $copy/u_rate_mux.u_merge]
      set_disable_timing -from A -to Y [get_cells $copy/u_rate_mux.u_restart_merge]
    }
  }
  set sync_inputs [get_pins "$copy/*.stage\[0\]*/D"]
  set fifo_rows [get_cells "$copy/u_fifo.g_row\[*\].stored\[*"]
  set fifo_reads [get_cells "$copy/u_fifo.read_*"]
  set late_count_hold [get_cells "$copy/u_late_count_sync.hold\[*"]
  set late_count_copy [get_cells "$copy/u_late_count_sync.copy\[*"]
  foreach {name objects} [list synchronizer $sync_inputs "FIFO row" $fifo_rows "FIFO read" $fifo_reads \
                            "late count hold" $late_count_hold "late count copy" $late_count_copy] {
    if {![llength $objects]} {
      error "flat: no $name found in $copy"
    }
  }
  set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
  set_false_path -hold -to $sync_inputs
  set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_rows -to $fifo_reads
  set_false_path -hold -from $fifo_rows -to $fifo_reads
  set_max_delay $crossing_bound -ignore_clock_latency -from $late_count_hold -to $late_count_copy
  set_false_path -hold -from $late_count_hold -to $late_count_copy
}
puts "flat: partition exceptions set in [llength $copies] copies, [llength $sync_inputs] synchronizer inputs each"

if {[info exists flat_load_only]} {
  return
}

# Write the worst paths
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set report $report_dir/flat_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${report}_hold.rpt

# Sum slack by path group, one path per endpoint
set failed 0
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set group [$path path_group_name]
    dict set worst $group [get_property $path slack]
    dict set total $group 0.0
    dict set failing $group 0
  }
  if {![dict size $worst]} {
    error "flat: no $check paths found"
  }
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -slack_max 0.0] {
    set group [$path path_group_name]
    dict set total $group [expr {[dict get $total $group] + [get_property $path slack]}]
    dict incr failing $group
  }
  foreach group [lsort [dict keys $worst]] {
    set wns [dict get $worst $group]
    set verdict [expr {$wns < 0.0 ? "FAIL" : "PASS"}]
    if {$wns < 0.0} {
      incr failed
    }
    puts [format "flat: %-4s %-6s %-4s %-5s %-22s WNS %8.1f ps  TNS %10.1f ps  %6d failing" \
      $verdict $mode $corner $check $group $wns [dict get $total $group] [dict get $failing $group]]
  }
}

# Worst paths across a partition boundary
set boundary {}
foreach copy $copies {
  set boundary [concat $boundary [get_pins $copy/*]]
}
foreach {check delay} {setup max hold min} {
  set paths {}
  foreach path [find_timing_paths -through $boundary -path_delay $delay -group_path_count 5 -sort_by_slack] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                     [get_full_name [get_property $path endpoint]] [$path path_group_name]]
  }
  if {![llength $paths]} {
    error "flat: no $check path crosses a partition boundary"
  }
  foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
    lassign $path slack start end group
    puts [format "flat: across %-6s %-4s %-5s %8.1f ps  %-14s %s -> %s" $mode $corner $check $slack $group $start $end]
  }
}

puts "flat: $mode $corner: $failed path groups fail"
if {$failed} {
  exit 1
}
