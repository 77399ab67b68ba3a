# fhr_top hold repair in shift

source [file join [file dirname [info script]] keep_enable.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set port_views $::env(PORT_VIEWS)
set_thread_count $::env(THREADS)

# Load the top with its trees at both corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $port_views/fhr_port.lef

define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach corner {slow fast} process {SS FF} {
  foreach tag {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${tag}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${tag}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${tag}_${process}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
  read_liberty -corner $corner $port_views/fhr_port_$corner.lib
}

read_def $build/4_2_repaired.def
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# The hold cells take the place of chains of small buffers in hold repair.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Time the shift mode
# In shift the time and core trees both carry scan_clk, so the crossings
# between them become paths of one clock, which the functional repair never
# saw.
set ::clock_tree_built 1
read_sdc constraints/fhr_top/shift$::env(GRADE_SUFFIX).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# Repair hold in shift
# The margin allows for the extracted wires, which load the long clock paths
# of shift more than the placement estimate does.
set hold_margin 15.0
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
keep_enable_fork
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
release_enable_fork

# List the new buffers
# The functional repairs after this step would size them, or swap them to a
# faster threshold, on crossings that those modes do not hold-check; the
# router's step keeps them as they are.
set channel [open $build/4_3_shift_buffers.txt w]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $channel [$inst getName]
    incr added
  }
}
close $channel
puts "shift: $added hold buffers listed in $build/4_3_shift_buffers.txt"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -min
write_def $build/4_3_shift.def
puts "shift: wrote $build/4_3_shift.def"
