# Slow-corner SDF of the top with its partitions

set flat_load_only 1
source [file join [file dirname [info script]] .. checks flat_timing.tcl]

# Write every arc, the disabled ones included
# The mode cuts the unused rate's arcs for timing, but the simulator switches
# between both rates, so each arc needs its delay.
set sdf_file $::env(SDF_FILE)
file mkdir [file dirname $sdf_file]
write_sdf -compute_unused_arcs -digits 3 -divider / $sdf_file
puts "sdf: wrote $sdf_file, $mode $corner, [llength [get_cells -hierarchical *]] cells"
