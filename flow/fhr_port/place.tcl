# fhr_port placement

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Load the power grid
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $results/2_2_pdn.def
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

# Insert taps and end caps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
global_connect

# Find the test-mux output that clocks a register, through buffers and gates
proc clock_root {inst roots} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getName] in $roots} {
      return [$driver getName]
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Return the net on a port, making one if the port is unconnected
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove the cells that drive only this net, back to a net with other readers
proc remove_unread_drivers {net} {
  while {$net ne "NULL"} {
    set driver ""
    set readers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers > 0 || $driver eq ""} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set roots {}
foreach chain $scan_chains {
  lappend roots [lindex $chain 1]
}

# Swap the flops of each scan domain for scan flops
# A scan flop replaces the plain one under the same name, so the registers of
# the netlist still pair with those of the RTL. Synchronizer stages stay plain
# because a scan path out of a first stage would break its isolation.
set scan_enable [port_net $block $scan_enable_port]
set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $name -> size flavour]} {
    continue
  }
  if {[regexp $scan_skip_pattern [$inst getName]]} {
    lappend left_plain [$inst getName]
    continue
  }
  set root [clock_root $inst $roots]
  if {$root eq ""} {
    lappend left_plain [$inst getName]
    continue
  }
  set connections {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend connections $pin [$iterm getNet]
    $iterm disconnect
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${size}_$flavour] $inst_name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "place: $swapped flops swapped for scan flops"
if {[llength $left_plain]} {
  puts "place: [llength $left_plain] flops outside the scan domains, such as [lindex $left_plain 0]"
}
write_def $results/3_1_scan.def

# Read the constraints once the scan flops stand under their final names
read_sdc $::env(SDC_FILE)

# Place globally for timing
global_placement -timing_driven -density $place_density
write_def $results/3_2_global.def

# Stitch each chain by location
# Flops are taken in bands 5.4 um high, left to right and back again, so that
# each link spans a few micrometres.
set band_height [expr {5.4 * [$block getDefUnits]}]
foreach chain $scan_chains {
  lassign $chain domain root scan_in scan_out
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root $inst [list $root]] eq $root} {
      lassign [$inst getLocation] x y
      set band [expr {int($y / $band_height)}]
      if {$band % 2} {
        set x [expr {-$x}]
      }
      lappend flops [list $band $x $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  # Free the scan output from its tie-off
  set out_term [$block findBTerm $scan_out]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    remove_unread_drivers $old_net
  }

  set previous [port_net $block $scan_in]
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  $out_term connect $previous
  puts "place: chain $domain of [llength $flops] flops from $scan_in to $scan_out"
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the main mode
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {fanout} -digits 1

# Save the placed partition
write_def $results/3_3_placed.def
write_verilog $results/3_3_placed.v
puts "place: wrote $results/3_3_placed.def"

# Write the netlist for the equivalence check without the scan outputs
foreach chain $scan_chains {
  set out_term [$block findBTerm [lindex $chain 3]]
  odb::dbBTerm_destroy $out_term
}
write_verilog $results/3_3_placed_functional.v
