# fhr_port views for the top

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(PORT_VIEWS)
set layout $::env(PORT_VIEW_DEF)
set corner $::env(VIEW_CORNER)

# Read the physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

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

# Read the partition
read_def $layout
puts "port views: $corner view from $layout"

# Clocks without driving cells
# A driving cell on the clock ports would count into every arc of the view.
read_sdc constraints/fhr_top/port_view.sdc
source $platform/setRC.tcl

# Read the partition's own wires and tree
read_spef $::env(PORT_VIEW_SPEF)
set_propagated_clock [all_clocks]

file mkdir $views
write_timing_model -library_name fhr_port_$corner -cell_name fhr_port $views/fhr_port_$corner.lib
puts "port views: wrote $views/fhr_port_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fhr_port.lef
  puts "port views: wrote $views/fhr_port.lef"
}
