# SDF of the top with its partitions at one corner

set flat_load_only 1
source [file join [file dirname [info script]] .. checks flat_timing.tcl]

# Write every arc, the disabled ones included
# The mode cuts the unused rate's arcs for timing, but the simulator switches
# between both rates, so each arc needs its delay.
set sdf_file $::env(SDF_FILE)
file mkdir [file dirname $sdf_file]
write_sdf -compute_unused_arcs -digits 3 -divider / $sdf_file
puts "sdf: wrote $sdf_file, $mode $corner, [llength [get_cells -hierarchical *]] cells"

# Report the mean core_clk arrival at the top's own registers
# The ingest and response budgets count from this arrival, so the testbench
# launches and samples those ports from it. The SDF holds the delays without
# the OCV derates, which the midpoint of early and late arrival also leaves out.
set arrival_sum 0.0
set arrival_count 0
set nearest ""
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  if {[lsearch -exact $copies [lindex [split $pin_name /] 0]] >= 0} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    continue
  }
  set arrival_of($pin_name) [expr {($early + $late) / 2.0}]
  set arrival_sum [expr {$arrival_sum + $arrival_of($pin_name)}]
  incr arrival_count
}
if {$arrival_count == 0} {
  error "sdf: no register of the top has a core_clk arrival"
}
set mean_arrival [expr {$arrival_sum / $arrival_count}]
set nearest_gap 1e9
foreach pin_name [lsort [array names arrival_of]] {
  if {abs($arrival_of($pin_name) - $mean_arrival) < $nearest_gap} {
    set nearest_gap [expr {abs($arrival_of($pin_name) - $mean_arrival)}]
    set nearest $pin_name
  }
}
puts [format "sdf: core_clk mean arrival %.1f ps over %d registers of the top, nearest %s at %.1f ps" \
  $mean_arrival $arrival_count $nearest $arrival_of($nearest)]
