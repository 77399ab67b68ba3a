# fhr_port floorplan

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Load the synthesized netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design fhr_port
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Sum the cell area with each flop but the synchronizers counted as its scan twin
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp $scan_skip_pattern [$inst getName]] && [regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} twin_name]} {
    set master [$db findMaster $twin_name]
    incr flop_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts "floorplan: [llength [$block getInsts]] cells, $flop_count scan flops, [format %.1f $cell_area] um2 with scan"

# Size the core for the target utilization
set core_area [expr {$cell_area / $core_utilization}]
set core_width [expr {$core_sites * $site_width}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Restrict routing to the partition's layers
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Assign pins to edges
# Egress and port clocks sit in a band at the centre of the north edge, over
# the gate and egress registers.
set north_begin [expr {$die_width / 2 - $north_pin_span / 2}]
set north_end [expr {$die_width / 2 + $north_pin_span / 2}]
# Ring ports take the centre of the south edge, over the ring channel of the
# partition's SRAM pair, so that the top's read buses rise straight to them.
set ring_begin [expr {$die_width / 2 - $ring_pin_span / 2}]
set ring_end [expr {$die_width / 2 + $ring_pin_span / 2}]
set ring_pins [get_ports $ring_ports]
set other_core_pins {}
foreach port [get_ports $core_side_ports] {
  if {[lsearch -exact [lmap pin $ring_pins {get_name $pin}] [get_name $port]] < 0} {
    lappend other_core_pins $port
  }
}
set_io_pin_constraint -pin_names $ring_pins -region bottom:$ring_begin-$ring_end
set_io_pin_constraint -pin_names $other_core_pins -region bottom:*
set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:$north_begin-$north_end
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:*
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:*
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

write_def $results/2_1_floorplan.def
puts "floorplan: wrote $results/2_1_floorplan.def"
