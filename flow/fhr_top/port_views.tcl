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

# Hold both test controls high for the shift view
# The top's tree reads the scan pin's latency in shift from it, where every
# register of the partition runs on scan_clk.
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_name fhr_port
if {$view_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set view_name fhr_port_shift
}

# Read the partition's own wires and tree
read_spef $::env(PORT_VIEW_SPEF)
set_propagated_clock [all_clocks]

file mkdir $views
# Note the registers' clock latency from the scan pin in shift
# The view's clock tree paths end at the egress clock outputs as well, so its
# widest latency is no register's. The top's tree aims the scan pin by these.
if {$view_mode eq "shift"} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value < 1e6} {
      lappend latencies $value
    }
  }
  if {![llength $latencies]} {
    error "port views: no register clock pin is reached from scan_clk in shift"
  }
  set latencies [lsort -real $latencies]
  set latency_file [open $views/fhr_port_shift_$corner.latency w]
  puts $latency_file [format "scan_clk registers %d min %.1f max %.1f mean %.1f" [llength $latencies] \
    [lindex $latencies 0] [lindex $latencies end] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
  close $latency_file
  puts "port views: register latency in shift written to $views/fhr_port_shift_$corner.latency"
}

write_timing_model -library_name ${view_name}_$corner -cell_name fhr_port $views/${view_name}_$corner.lib
puts "port views: wrote $views/${view_name}_$corner.lib"
if {$corner eq "slow" && $view_mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/fhr_port.lef
  puts "port views: wrote $views/fhr_port.lef"
}
