# Mode constraints for hand-off

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_SDC)

# Read the physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$level eq "fhr_top"} {
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $::env(PORT_VIEWS)/fhr_port.lef
}

# Read the slow corner
set lib_dir $platform/lib/NLDM
foreach tag {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
}
if {$level eq "fhr_top"} {
  read_liberty $lib_dir/fakeram7_256x256.lib
  read_liberty $::env(PORT_VIEWS)/fhr_port_slow.lib
}

# Read the routed layout
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Resolve the budgets on the built trees
# The mode files count port budgets from the mean clock arrival at the
# registers, so they are read with the trees propagated and written out as
# plain numbers that need no project procedures.
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out
puts "handoff: wrote $out, $mode of $level"
