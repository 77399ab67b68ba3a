# Scan insertion by odb

# Find the test-mux output that clocks a register, through buffers and gates
proc scan_clock_root {inst roots} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 128} {incr depth} {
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
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove the cells that drive only this net, back to a net with other readers
proc scan_remove_unread_drivers {net} {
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

# Swap the flops of each scan domain for scan flops
# A scan flop replaces the plain one under the same name, so the registers of
# the netlist still pair with those of the RTL. Synchronizer stages stay plain
# because a scan path out of a first stage would break its isolation.
proc scan_swap_flops {block scan_enable_port scan_skip_pattern roots} {
  set db [$block getDb]
  set scan_enable [scan_port_net $block $scan_enable_port]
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
    set root [scan_clock_root $inst $roots]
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
  return [list $swapped $left_plain]
}

# Stitch each chain by location
# Flops are taken in bands, along each band and back along the next, so that
# each link spans a few micrometres. Bands run along x (axis y, the default)
# or along y (axis x) for logic that stands in narrow upright channels.
proc scan_stitch {block scan_chains band_um {axis y}} {
  set band_height [expr {$band_um * [$block getDefUnits]}]
  foreach chain $scan_chains {
    lassign $chain domain root scan_in scan_out
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [scan_clock_root $inst [list $root]] eq $root} {
        lassign [$inst getLocation] x y
        if {$axis eq "x"} {
          lassign [list $y $x] x y
        }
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
      scan_remove_unread_drivers $old_net
    }

    set previous [scan_port_net $block $scan_in]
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
    puts "scan: chain $domain of [llength $flops] flops from $scan_in to $scan_out"
  }
}

# Stitch each chain again by clock leaf, once the clock tree stands
# Flops on one leaf net follow each other, and the leaves follow each other
# in strips, so that a link between two flops rarely crosses a clock skew
# and the scan inputs need few hold buffers.
proc scan_restitch {block scan_chains band_um} {
  set band_width [expr {$band_um * [$block getDefUnits]}]
  foreach chain $scan_chains {
    lassign $chain domain root scan_in scan_out
    set leaves [dict create]
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [scan_clock_root $inst [list $root]] ne $root} {
        continue
      }
      set leaf [[$inst findITerm CLK] getNet]
      lassign [$inst getLocation] x y
      dict lappend leaves [$leaf getName] [list $y $x $inst]
    }
    set groups {}
    dict for {leaf flops} $leaves {
      set driver [[[$block findNet $leaf] getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      set strip [expr {int($x / $band_width)}]
      if {$strip % 2} {
        set y [expr {-$y}]
      }
      lappend groups [list $strip $y [lsort -integer -index 0 [lsort -integer -index 1 $flops]]]
    }
    set groups [lsort -integer -index 0 [lsort -integer -index 1 $groups]]

    set previous [scan_port_net $block $scan_in]
    set count 0
    foreach group $groups {
      foreach flop [lindex $group 2] {
        set inst [lindex $flop 2]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $previous
        }
        incr count
      }
    }
    # Move the scan output to the new last flop
    # The cells that drove it from the old last flop are removed, or the
    # output buffer would keep a net of the port's name with no reader.
    set out_term [$block findBTerm $scan_out]
    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL" && $old_net ne $previous} {
      scan_remove_unread_drivers $old_net
    }
    $out_term connect $previous
    puts "scan: chain $domain of $count flops stitched again over [llength $groups] clock leaves"
  }
}
