# fhr_top views for the chip

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set port_views $::env(PORT_VIEWS)
set views $::env(TOP_HANDOFF)
set corner $::env(VIEW_CORNER)

# Read the physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $port_views/fhr_port.lef

# Read one corner alone
# With several corners loaded, every view would take the slow clock-to-output.
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach tag {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_${process}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $port_views/fhr_port_$corner.lib

# Read the routed top with its wires and trees
read_def $build/6_final.def
read_spef $build/5_5_trim.spef
read_sdc constraints/fhr_top/top_view.sdc
set_propagated_clock [all_clocks]
puts "top views: $corner view of $build/6_final.def"

file mkdir $views
write_timing_model -library_name fhr_top_$corner -cell_name fhr_top $views/fhr_top_$corner.lib
puts "top views: wrote $views/fhr_top_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fhr_top.lef
  puts "top views: wrote $views/fhr_top.lef"
}
