# Clock trees of a routed level in one mode at one corner

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)

# Load the top flat, or the partition from its layout
if {$level eq "top"} {
  set flat_load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
} else {
  source [file join [file dirname [info script]] .. fhr_port settings.tcl]
  set_thread_count $::env(THREADS)
  set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/fhr_port/$mode.sdc"}]

  # Check the inputs
  foreach input [list $::env(PORT_DEF) $::env(PORT_SPEF) $sdc_file] {
    if {![file readable $input]} {
      error "clocks: cannot read $input"
    }
  }

  # Read one corner and the routed partition
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  set corner_key [dict get {slow _SS_ fast _FF_} $corner]
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ $corner_key] $lib]
  }
  read_def $::env(PORT_DEF)
  read_spef $::env(PORT_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set copies {}
}
puts "clocks: $level, $mode at the $corner corner"

# Take the derates off
# The spread is then that of the trees alone, not the 5% on either side that
# the constraints add for timing.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# Limits and plan
set skew_limit 80.0
set across_limit 100.0
set plan {core_clk 595.0 port_clk_* 420.0}
set failed 0

# Count the failed checks
proc verdict {passed} {
  global failed
  if {!$passed} {
    incr failed
    return FAIL
  }
  return PASS
}

# Sort the clocks
# A generated clock inside the level belongs to the domain of the source
# clock whose name it extends. One on an output port is a forwarded clock.
set primaries {}
set generated {}
set forwarded {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  if {[llength [get_ports -quiet [get_full_name $source]]]} {
    if {[get_property $clock is_generated]} {
      lappend forwarded $name [get_full_name $source]
    } else {
      lappend primaries $name
    }
  } else {
    lappend generated $name
  }
}
set domain_of {}
foreach name $primaries {
  dict set domain_of $name $name
}
foreach name $generated {
  set best ""
  foreach primary $primaries {
    if {[string match ${primary}_* $name] && [string length $primary] > [string length $best]} {
      set best $primary
    }
  }
  if {$best eq ""} {
    error "clocks: generated clock $name extends the name of no source clock"
  }
  dict set domain_of $name $best
}

# Read each register's clock arrival
# Every register of this design takes the rising edge of a clock that no
# cell inverts, so its latency is the rise arrival at its clock pin. A
# register reached by two domains, or with no arrival, fails the report.
proc time_of {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}
set arrivals {}
set latency_of {}
set unread {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  set domains {}
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ni $domains} {
      lappend domains [dict get $domain_of $name]
    }
  }
  if {![llength $domains]} {
    continue
  }
  set pin_name [get_full_name $pin]
  set early [time_of $pin arrival_min_rise]
  set late [time_of $pin arrival_max_rise]
  if {[llength $domains] > 1 || $early eq "" || $late eq ""} {
    lappend unread $pin_name
    continue
  }
  set group fhr_port
  if {$level eq "top"} {
    set group top
    foreach copy $copies {
      if {[string first $copy/ $pin_name] == 0} {
        set group $copy
      }
    }
  }
  dict set arrivals [lindex $domains 0] $group $pin_name [list $early $late]
  dict set latency_of $pin_name [list $early $late]
}
puts "clocks: [dict size $latency_of] register clock pins read, [llength $unread] unread"

# Part the port clocks at the rate mux
# The rate mux's own registers take the port clock ahead of the mux, on a
# small tree of their own. They are measured apart from the tree behind the
# mux, which the partition's constraints clock with a generated clock.
proc clock_sinks {root} {
  set sinks {}
  set seen {}
  set pending [list $root]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property $load is_register_clock]} {
        dict set sinks [get_full_name $load] 1
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        set output_name [get_full_name $output]
        if {![dict exists $seen $output_name] && [llength [get_property $output clocks]]} {
          dict set seen $output_name 1
          lappend pending $output
        }
      }
    }
  }
  return $sinks
}
set behind_mux {}
dict for {domain groups} $arrivals {
  if {![string match port_clk_* $domain]} {
    continue
  }
  dict for {group pins} $groups {
    if {![dict exists $behind_mux $group]} {
      set prefix [expr {$group eq "fhr_port" ? "" : "$group/"}]
      set mux_output [get_pins -quiet ${prefix}u_rate_mux.u_merge/Y]
      if {![llength $mux_output]} {
        error "clocks: no rate mux output ${prefix}u_rate_mux.u_merge/Y"
      }
      dict set behind_mux $group [clock_sinks $mux_output]
    }
    dict for {pin_name times} $pins {
      if {![dict exists $behind_mux $group $pin_name]} {
        dict unset arrivals $domain $group $pin_name
        dict set arrivals $domain "$group rate mux" $pin_name $times
      }
    }
    if {![dict size [dict get $arrivals $domain $group]]} {
      dict unset arrivals $domain $group
    }
  }
}
if {[llength $unread]} {
  puts [format "clocks: %s %s %-4s registers with no rise arrival or with two domains: %d, such as %s" \
    [verdict 0] $mode $corner [llength $unread] [lindex $unread 0]]
}

# Skew and insertion within each domain
proc spread {pins} {
  set earliest 1e9
  set latest -1e9
  set sum 0.0
  foreach {pin times} $pins {
    lassign $times early late
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  list $earliest $latest [expr {$sum / ([llength $pins] / 2)}]
}
set idle {}
foreach {name domain} $domain_of {
  if {$name eq $domain && ![dict exists $arrivals $domain]} {
    lappend idle $domain
  }
}
if {[llength $idle]} {
  puts [format "clocks: %-4s %-6s %-4s no register on %s" note $mode $corner [join $idle ", "]]
}
dict for {domain groups} $arrivals {
  dict for {group pins} $groups {
    set target ""
    foreach {pattern figure} $plan {
      if {[string match $pattern $domain] && ![string match "* rate mux" $group]} {
        set target $figure
      }
    }
    lassign [spread $pins] earliest latest mean
    set skew [expr {$latest - $earliest}]
    set against [expr {$target eq "" ? "no plan" : [format "plan %.0f ps, %+.1f ps" $target [expr {$mean - $target}]]}]
    puts [format "clocks: %s %-6s %-4s %-16s %-17s %6d registers  insertion %6.1f to %6.1f, mean %6.1f ps (%s)  skew %5.1f ps (limit %.0f)" \
      [verdict [expr {$skew <= $skew_limit}]] $mode $corner $domain $group [expr {[llength $pins] / 2}] \
      $earliest $latest $mean $against $skew $skew_limit]
  }
}

# Skew across partitions
# The figure is the latest arrival in one partition against the earliest in
# another, over every pair.
set across_found 0
if {$level eq "top"} {
  dict for {domain groups} $arrivals {
    set bounds {}
    foreach copy $copies {
      if {[dict exists $groups $copy]} {
        lappend bounds $copy [spread [dict get $groups $copy]]
      }
    }
    if {[llength $bounds] < 4} {
      continue
    }
    set across_found 1
    set skew -1e9
    foreach {late_copy late_bounds} $bounds {
      foreach {early_copy early_bounds} $bounds {
        set gap [expr {[lindex $late_bounds 1] - [lindex $early_bounds 0]}]
        if {$late_copy ne $early_copy && $gap > $skew} {
          set skew $gap
          set pair "$late_copy late, $early_copy early"
        }
      }
    }
    puts [format "clocks: %s %-6s %-4s %-16s across %d partitions  skew %5.1f ps (%s, limit %.0f)" \
      [verdict [expr {$skew <= $across_limit}]] $mode $corner $domain [expr {[llength $bounds] / 2}] $skew $pair $across_limit]
  }
  if {!$across_found} {
    puts [format "clocks: %s %-6s %-4s no clock reaches registers in two partitions" [verdict 0] $mode $corner]
  }
}

# Forwarded clocks against the registers that launch their data
foreach {name port} $forwarded {
  set early [time_of [get_ports $port] arrival_min_rise]
  set late [time_of [get_ports $port] arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    puts [format "clocks: %s %-6s %-4s %-16s no rising arrival at %s" [verdict 0] $mode $corner $name $port]
    continue
  }
  set launching [dict create $port [list $early $late]]
  foreach path [find_timing_paths -to [get_clocks $name] -path_delay max -group_path_count 100000 -endpoint_path_count 20] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] {
      set clock_pin_name [get_full_name $clock_pin]
      if {[dict exists $latency_of $clock_pin_name]} {
        dict set launching $clock_pin_name [dict get $latency_of $clock_pin_name]
      }
    }
  }
  if {[dict size $launching] == 1} {
    puts [format "clocks: %-4s %-6s %-4s %-16s at %s %6.1f ps, no data timed against it in this mode" \
      note $mode $corner $name $port $late]
    continue
  }
  lassign [spread $launching] earliest latest
  set skew [expr {$latest - $earliest}]
  puts [format "clocks: %s %-6s %-4s %-16s at %s %6.1f ps, %d launching registers, %6.1f to %6.1f ps with the port  skew %5.1f ps (limit %.0f)" \
    [verdict [expr {$skew <= $skew_limit}]] $mode $corner $name $port $late [expr {[dict size $launching] - 1}] \
    $earliest $latest $skew $skew_limit]
}

# Slew on every pin of each tree
# Pins over their limit come from the tool's own slew check, which applies
# the constraints' limits and the libraries' alike.
with_output_to_variable text {report_check_types -max_slew -violators -no_line_splits}
set over {}
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    dict set over $pin_name 1
  }
}
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $domain_of $name]} {
      dict set tree_pins [dict get $domain_of $name] [get_full_name $pin] $pin
    }
  }
}
dict for {domain pins} $tree_pins {
  set worst -1.0
  set count 0
  dict for {pin_name pin} $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {[dict exists $over $pin_name]} {
      incr count
    }
  }
  with_output_to_variable text {report_check_types -max_slew -net [get_nets -of_objects $worst_pin] -verbose}
  if {![regexp {max slew\s+([-0-9.]+)} $text -> limit]} {
    puts [format "clocks: %s %-6s %-4s %-16s no slew limit read at %s" [verdict 0] $mode $corner $domain [get_full_name $worst_pin]]
    continue
  }
  puts [format "clocks: %s %-6s %-4s %-16s slew on %d tree pins, worst %5.1f ps at %s (limit %.1f ps), %d over their limit" \
    [verdict [expr {$count == 0 && $worst <= $limit}]] $mode $corner $domain [dict size $pins] $worst \
    [get_full_name $worst_pin] $limit $count]
}

# Check that the main clock was seen
set main_clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
if {![dict exists $arrivals $main_clock]} {
  puts [format "clocks: %s %-6s %-4s %s reaches no register" [verdict 0] $mode $corner $main_clock]
}

puts "clocks: $level $mode $corner: $failed checks fail"
if {$failed} {
  exit 1
}
