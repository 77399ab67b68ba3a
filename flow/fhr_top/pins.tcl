# fhr_top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# South edge centre: ingest, response, core clock and reset, time reference
# Three M5 tracks a pin leave room for the wires to fan out.
set south [port_names {ingest_* resp_* core_clk core_rst_n time_clk time_rst_n time_ref_*}]
set south_span [expr {[llength $south] * 3 * 0.048}]
set south_west [expr {($die_width - $south_span) / 2}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $south_west [expr {$south_west + $south_span}]] \
  -pin_names $south
puts "pins: [llength $south] pins on the south edge"

# North edge: each port's egress and clocks over its own partition
# They stand over the partition's own egress pins, which take the centre
# 24 um of its north edge.
set egress_half_span 14.0
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fhr_port" && [regexp {u_port(\d+)$} [$inst getName] -> port]} {
    dict set ports $port $inst
  }
}
foreach port [lsort -integer [dict keys $ports]] {
  set box [[dict get $ports $port] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set west [expr {$centre - $egress_half_span}]
  set east [expr {$centre + $egress_half_span}]
  set names [port_names "egress${port}_* port_clk_25_$port port_clk_10_$port port_rst_n_$port"]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $west $east] -pin_names $names
  puts "pins: [llength $names] pins of port $port on the north edge"
}

# West and east edges: test
# The shared test controls, the top's own chains and those of ports 0 to 3
# leave on the west edge, the chains of ports 4 to 7 on the east edge.
set west_names [port_names {scan_clk scan_en test_mode}]
set east_names {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_name $port]
  regexp {\[(\d+)\]} $name -> chain
  if {$chain < 10} {
    lappend west_names $name
  } else {
    lappend east_names $name
  }
}
set_io_pin_constraint -region left:* -pin_names $west_names
set_io_pin_constraint -region right:* -pin_names $east_names
puts "pins: [llength $west_names] test pins on the west edge, [llength $east_names] on the east edge"

place_pins -hor_layers M4 -ver_layers M5
