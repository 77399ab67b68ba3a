# fhr_port functional ECO on the routed layout

# The cones of the changed registers come from the patched netlist
# (eco_cone.tcl). Every cell of the release layout keeps its place: the new
# cells go into the gaps left by fill cells near the registers that they
# join, and only the nets that gain or lose a pin are routed again.

source [file join [file dirname [info script]] settings.tcl]
set release_def $::env(RELEASE_DEF)
set cone_file $::env(ECO_CONE)
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
set rc_rules $platform_dir/rcx_patterns.rules
file mkdir $results/logs

# Load the routed release layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_def $release_def
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $cone_file
puts "eco: [llength [$block getInsts]] cells in $release_def"

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Find the layout net of each leaf of the cones
set layout_nets [dict create]
foreach leaf $cone_leaves {
  lassign $leaf cone_net kind name pin
  if {$kind eq "register"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      puts "eco: ERROR: register $name/$pin is not in the layout"
      exit 1
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      puts "eco: ERROR: port $name is not in the layout"
      exit 1
    }
    set net [$port getNet]
  }
  if {$net eq "NULL"} {
    puts "eco: ERROR: leaf $name $pin drives no net in the layout"
    exit 1
  }
  dict set layout_nets $cone_net $net
}

# Create the cone cells and their own nets
set index 0
set new_insts {}
foreach cell $cone_cells {
  lassign $cell cone_name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master "u_core.u_regs.rate_keep_[incr index]"]
  lappend new_insts $inst
  foreach {pin cone_net} $pins {
    if {![dict exists $layout_nets $cone_net]} {
      dict set layout_nets $cone_net [odb::dbNet_create $block "u_core.u_regs.rate_keep_net_[dict size $layout_nets]"]
    }
    [$inst findITerm $pin] connect [dict get $layout_nets $cone_net]
  }
}

# Move each changed register onto its new cone
set old_nets {}
foreach root $cone_roots {
  lassign $root name pin cone_net
  set data [[$block findInst $name] findITerm $pin]
  lappend old_nets [[$data getNet] getName]
  $data disconnect
  $data connect [dict get $layout_nets $cone_net]
}

# Remove the old cone cells that drive nothing now
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![[$driver getMaster] isSequential]} {
    set idle 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
        set idle 0
      }
    }
    if {$idle} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [[$iterm getNet] getName]
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
      lappend pending {*}$inputs
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_insts] cells added, [llength $removed] cells removed: [join $removed {, }]"

# Clear fill around the registers that the cones join
set x_sum 0
set y_sum 0
set anchors 0
foreach leaf $cone_leaves {
  lassign $leaf cone_net kind name pin
  if {$kind eq "register"} {
    lassign [[$block findInst $name] getLocation] x y
    incr x_sum $x
    incr y_sum $y
    incr anchors
  }
}
set centre_x [expr {$x_sum / $anchors}]
set centre_y [expr {$y_sum / $anchors}]
set reach [expr {int(5.0 * $micron)}]
set cleared 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) <= $reach && abs($y - $centre_y) <= $reach} {
      odb::dbInst_destroy $inst
      incr cleared
    }
  }
}
puts [format "eco: %d fill cells cleared within 5 um of (%.2f, %.2f) um" $cleared \
  [expr {double($centre_x) / $micron}] [expr {double($centre_y) / $micron}]]

# Place only the new cells
# Every start cell is locked for the legalizer and released after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_insts {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net that gained or lost a pin
set nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $results/logs/eco_congestion.rpt
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer \
  -output_drc [file normalize $results/logs/eco_drc.rpt] -verbose 1
set markers 0
set channel [open $results/logs/eco_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type*" [string trim $line]]} {
    incr markers
  }
}
close $channel
puts "eco: $markers markers left after routing"
if {$markers > 0} {
  puts "eco: ERROR: the routed ECO has $markers markers, see $results/logs/eco_drc.rpt"
  exit 1
}

# Fill the gaps again
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix RATE_KEEP_FILL_ $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Compare every start cell with its place in the release
set moved 0
set gone 0
foreach {name was} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]] ne $was} {
    incr moved
    puts "eco: ERROR: start cell $name moved or changed"
  }
}
puts "eco: $gone start cells removed ([llength $removed] logic, $cleared fill), $moved moved or changed"
if {$moved > 0} {
  exit 1
}

# Write the layout and its netlist
write_def $results/6_final.def
write_db $results/6_final.odb
write_verilog $results/6_final.v
puts "eco: wrote $results/6_final.def, 6_final.odb and 6_final.v"
drt::check_drc -output_file $results/logs/eco_fill_drc.rpt

# Extract the wires for timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $results/5_3_fill.spef
puts "eco: wrote $results/5_3_fill.spef"

# Write the netlist for the equivalence check without the scan outputs
foreach chain $scan_chains {
  odb::dbBTerm_destroy [$block findBTerm [lindex $chain 3]]
}
write_verilog $results/6_final_functional.v
puts "eco: wrote $results/6_final_functional.v"
