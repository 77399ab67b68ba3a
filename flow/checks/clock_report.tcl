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
  set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/fhr_port/$mode$::env(GRADE_SUFFIX).sdc"}]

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

# Limits
# Every limit is judged on the late arrivals of one analysis, with the OCV
# derates of the constraints left in. The early arrivals only give the skew
# with OCV that is printed beside each skew.
set skew_limit 80.0
set across_limit 100.0
set insertion_limits {core_clk 595.0 port_clk_* 420.0}
set lead_bounds {slow {0.0 150.0} fast {32.0 150.0}}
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

# Check that every clock of the mode reaches its registers
# A clock that cannot be measured fails, and so does a main clock that
# misses a partition of the top.
set required [dict get {func25 {core_clk port_clk_25*} func10 {core_clk port_clk_10*} shift scan_clk} $mode]
if {$level eq "top" && $mode ne "shift"} {
  lappend required time_clk
}
set idle {}
foreach name $primaries {
  if {[dict exists $arrivals $name]} {
    continue
  }
  set needed 0
  foreach pattern $required {
    if {[string match $pattern $name]} {
      set needed 1
    }
  }
  if {$needed} {
    puts [format "clocks: %s %-6s %-4s %-16s reaches no register" [verdict 0] $mode $corner $name]
  } else {
    lappend idle $name
  }
}
foreach {name groups} $arrivals {
  foreach pattern $required {
    if {[string match port_clk_* $name] && [string match $pattern $name]
        && [llength [dict keys $groups "* rate mux"]] == [dict size $groups]} {
      puts [format "clocks: %s %-6s %-4s %-16s no register behind the rate mux" [verdict 0] $mode $corner $name]
    }
  }
}
if {[llength $idle]} {
  puts [format "clocks: %-4s %-6s %-4s no register on %s" note $mode $corner [join $idle ", "]]
}
set main_clock [lindex $required 0]
if {$level eq "top" && [dict exists $arrivals $main_clock]} {
  set reached 0
  foreach copy $copies {
    incr reached [dict exists $arrivals $main_clock $copy]
  }
  if {$reached != [llength $copies]} {
    puts [format "clocks: %s %-6s %-4s %-16s reaches registers in %d of %d partitions" \
      [verdict 0] $mode $corner $main_clock $reached [llength $copies]]
  }
}

# Bounds of a group's arrivals
# Returns the earliest, latest and mean late arrival, the earliest early
# arrival, and the pin of the latest late one.
proc bounds {pins} {
  set first 1e9
  set last -1e9
  set early_first 1e9
  set sum 0.0
  foreach {pin times} $pins {
    lassign $times early late
    set first [expr {min($first, $late)}]
    set early_first [expr {min($early_first, $early)}]
    set sum [expr {$sum + $late}]
    if {$late > $last} {
      set last $late
      set last_pin $pin
    }
  }
  list $first $last [expr {$sum / ([llength $pins] / 2)}] $early_first $last_pin
}

# Skew of a group, with the skew with OCV beside it
proc report_skew {domain group pins} {
  global mode corner skew_limit
  lassign [bounds $pins] first last mean early_first
  set skew [expr {$last - $first}]
  puts [format "clocks: %s %-6s %-4s %-16s %-17s %6d registers  late arrival %6.1f to %6.1f ps, mean %6.1f ps  skew %5.1f ps (limit %.0f), %5.1f ps with OCV" \
    [verdict [expr {$skew <= $skew_limit}]] $mode $corner $domain $group [expr {[llength $pins] / 2}] \
    $first $last $mean $skew $skew_limit [expr {$last - $early_first}]]
}

# Skew and insertion within each domain
# The latest late arrival of each group is held to the plan's insertion
# figure, which then bounds every register. The partition's figures count
# from its own pins, and the plan gives its core_clk tree no budget.
dict for {domain groups} $arrivals {
  dict for {group pins} $groups {
    report_skew $domain $group $pins
    if {[string match "* rate mux" $group]} {
      continue
    }
    set limit ""
    foreach {pattern figure} $insertion_limits {
      if {[string match $pattern $domain]} {
        set limit $figure
      }
    }
    lassign [bounds $pins] first last mean early_first last_pin
    if {$level eq "port" && $domain eq "core_clk"} {
      puts [format "clocks: %-4s %-6s %-4s %-16s %-17s insertion %6.1f ps at %s, mean %6.1f ps, from the partition's pin (no budget in the plan)" \
        note $mode $corner $domain $group $last $last_pin $mean]
      continue
    }
    if {$limit eq ""} {
      continue
    }
    set over 0
    foreach {pin times} $pins {
      if {[lindex $times 1] > $limit} {
        incr over
      }
    }
    set origin [expr {$level eq "top" ? "the top's pin" : "the partition's pin"}]
    puts [format "clocks: %s %-6s %-4s %-16s %-17s insertion %6.1f ps at %s from %s, %d registers over (limit %.0f)" \
      [verdict [expr {$last <= $limit}]] $mode $corner $domain $group $last $last_pin $origin $over $limit]
  }
}

# Skew of scan_clk over the whole level
# The chains run through the top and every partition in one shift domain,
# and the partitions' scan pins arrive later than their core pins, so all
# registers on scan_clk are judged together as well.
if {$level eq "top" && [dict exists $arrivals scan_clk]} {
  report_skew scan_clk "all" [concat {*}[dict values [dict get $arrivals scan_clk]]]
}

# Skew across partitions
# The figure is the spread of the partitions' mean late arrivals. The
# spread of their latest late arrivals is printed beside it.
if {$level eq "top"} {
  set across_found 0
  dict for {domain groups} $arrivals {
    set means {}
    set lasts {}
    foreach copy $copies {
      if {[dict exists $groups $copy]} {
        lassign [bounds [dict get $groups $copy]] first last mean
        dict set means $copy $mean
        lappend lasts $last
      }
    }
    if {[dict size $means] < 2} {
      continue
    }
    set across_found 1
    set order [lsort -real -stride 2 -index 1 $means]
    lassign [lrange $order 0 1] early_copy early_mean
    lassign [lrange $order end-1 end] late_copy late_mean
    set skew [expr {$late_mean - $early_mean}]
    puts [format "clocks: %s %-6s %-4s %-16s across %d partitions  mean arrival %6.1f to %6.1f ps, skew %5.1f ps (%s late, %s early, limit %.0f), latest arrivals %5.1f ps apart" \
      [verdict [expr {$skew <= $across_limit}]] $mode $corner $domain [dict size $means] $early_mean $late_mean \
      $skew $late_copy $early_copy $across_limit [expr {[tcl::mathfunc::max {*}$lasts] - [tcl::mathfunc::min {*}$lasts]}]]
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
  lassign [bounds $launching] first last mean early_first
  set skew [expr {$last - $first}]
  puts [format "clocks: %s %-6s %-4s %-16s at %s %6.1f ps, %d launching registers, %6.1f to %6.1f ps with the port  skew %5.1f ps (limit %.0f), %5.1f ps with OCV" \
    [verdict [expr {$skew <= $skew_limit}]] $mode $corner $name $port $late [expr {[dict size $launching] - 1}] \
    $first $last $skew $skew_limit [expr {$last - $early_first}]]
}

# Lead of each SRAM pair over its write and arbiter registers
# The registers are those that drive the pair's inputs, found back through
# any buffers. Every one of them must lead the pair by the corner's bounds,
# from the latest SRAM to the earliest register and from the earliest SRAM
# to the latest register. The hold buffers met on the way back are counted,
# since a lead within the bounds needs none.
proc driving_registers {pins} {
  global hold_buffers
  set registers {}
  set others {}
  set seen {}
  set pending $pins
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $drivers]} {
      lappend others [get_full_name $pin]
    }
    foreach driver $drivers {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {[dict exists $seen $cell_name]} {
        continue
      }
      dict set seen $cell_name 1
      if {[string match hold* [get_name $cell]]} {
        incr hold_buffers
      }
      set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $clock_pins]} {
        lappend registers [get_full_name [lindex $clock_pins 0]]
      } elseif {[llength $inputs]} {
        lappend pending {*}$inputs
      } else {
        lappend others $cell_name
      }
    }
  }
  list $registers $others
}
if {$level eq "top"} {
  set pairs {}
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"] {
    regsub {\.[^.]+$} [get_full_name $cell] {} pair
    dict lappend pairs $pair $cell
  }
  if {![dict size $pairs]} {
    puts [format "clocks: %s %-6s %-4s no fakeram7_256x256 found" [verdict 0] $mode $corner]
  }
  lassign [dict get $lead_bounds $corner] lead_low lead_high
  set hold_buffers 0
  dict for {pair cells} $pairs {
    set sram_times {}
    set inputs {}
    foreach cell $cells {
      set late [time_of [get_pins [get_full_name $cell]/clk] arrival_max_rise]
      if {$late ne ""} {
        lappend sram_times $late
      }
      lappend inputs {*}[get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
    }
    lassign [driving_registers $inputs] registers others
    set register_times {}
    foreach pin_name $registers {
      if {[dict exists $latency_of $pin_name]} {
        lappend register_times [lindex [dict get $latency_of $pin_name] 1]
      } else {
        lappend others $pin_name
      }
    }
    if {[llength $sram_times] != [llength $cells] || ![llength $register_times] || [llength $others]} {
      puts [format "clocks: %s %-6s %-4s SRAM pair %-18s %d of %d clock pins read, %d registers read, %d other drivers such as %s" \
        [verdict 0] $mode $corner $pair [llength $sram_times] [llength $cells] [llength $register_times] \
        [llength $others] [lindex $others 0]]
      continue
    }
    set low [expr {[tcl::mathfunc::min {*}$register_times] - [tcl::mathfunc::max {*}$sram_times]}]
    set high [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$sram_times]}]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] \
      - [tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
    puts [format "clocks: %s %-6s %-4s SRAM pair %-18s %4d registers  lead %6.1f to %6.1f ps, of the means %6.1f ps (bounds %.0f to %.0f)" \
      [verdict [expr {$low >= $lead_low && $high <= $lead_high}]] $mode $corner $pair [llength $register_times] \
      $low $high $mean $lead_low $lead_high]
  }
  puts [format "clocks: note %-6s %-4s %d hold buffers on the SRAM inputs" $mode $corner $hold_buffers]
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

puts "clocks: $level $mode $corner: $failed checks fail"
if {$failed} {
  exit 1
}
