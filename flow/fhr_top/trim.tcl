# fhr_top hold padding trim on the routed layout

# The hold repairs of the tree, shift and ECO steps each pad paths against
# the estimates of their own step, and together they can leave a path with
# tens of picoseconds of hold slack at the fast corner while it misses setup
# at 1 GHz: ingest_tdata and resp_tready from the ports, and register paths
# in the ingest. This step takes out hold cells on the paths that miss
# setup, one cell a path in each round, only where every hold path through
# the cell keeps its margin in func25 and shift at both corners, and routes
# the nets that they joined.

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set port_views $::env(PORT_VIEWS)
set_thread_count $::env(THREADS)
set rc_rules $platform/rcx_patterns.rules
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $port_views/fhr_port.lef

# Read both corners' libraries
set corner_libs [dict create slow {} fast {}]
foreach corner {slow fast} process {SS FF} {
  foreach tag {LVT RVT SLVT} {
    foreach name [list asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib asap7sc7p5t_INVBUF_${tag}_${process}_nldm_220122.lib.gz \
                    asap7sc7p5t_SIMPLE_${tag}_${process}_nldm_211120.lib.gz asap7sc7p5t_AO_${tag}_${process}_nldm_211120.lib.gz \
                    asap7sc7p5t_OA_${tag}_${process}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/$name
      dict lappend corner_libs $corner $lib_dir/$name
    }
  }
  read_liberty $port_views/fhr_port_$corner.lib
  dict lappend corner_libs $corner $port_views/fhr_port_$corner.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
foreach corner {slow fast} {
  dict lappend corner_libs $corner $lib_dir/fakeram7_256x256.lib
}

# Load the routed top with its extracted wires
read_def $build/5_4_eco.def
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef -name extracted $build/5_4_eco.spef

# Time func25 and shift at both corners in one session
set ::clock_tree_built 1
foreach mode {func25 shift} {
  read_sdc -mode $mode constraints/fhr_top/$mode$::env(GRADE_SUFFIX).sdc
}
set scenes {}
foreach mode {func25 shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] -spef extracted
    lappend scenes ${mode}_$corner
  }
}
foreach mode {func25 shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func25

set block [ord::get_db_block]
remove_fillers
set setup_aim 15.0
set hold_margin 15.0

# Paths under the setup aim
# Flat timing reads the port input paths up to about 7 ps worse than the top
# over its views, because the mean clock arrival moves once the partitions'
# registers count, so the aim leaves that much in hand.
proc setup_paths {} {
  global setup_aim
  find_timing_paths -path_delay max -scene func25_slow -slack_max $setup_aim \
    -group_path_count 10000 -endpoint_path_count 1
}

# Hold cells on a path, with their delay on it
proc path_hold_cells {path} {
  set cells {}
  set input_arrival {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || ![string match hold* [get_full_name $cell]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set input_arrival [get_property $point arrival]
    } elseif {$input_arrival ne ""} {
      lappend cells [list [get_full_name $cell] [expr {[get_property $point arrival] - $input_arrival}]]
      set input_arrival {}
    }
  }
  return $cells
}

# Whether every hold path through a cell keeps the margin without the cell
proc hold_allows {name} {
  global scenes hold_margin
  foreach scene $scenes {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scene $scene]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    # The cell's delay counts with the wire that it drives, since the joined
    # net is shorter and less loaded than the two it replaces only in part.
    set delay 0.0
    set input_arrival {}
    set past_output 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq "$name/A"} {
        set input_arrival [get_property $point arrival]
      } elseif {[get_full_name $pin] eq "$name/Y" && $input_arrival ne ""} {
        set past_output 1
      } elseif {$past_output} {
        set delay [expr {[get_property $point arrival] - $input_arrival}]
        break
      }
    }
    if {[get_property $path slack] - $delay < $hold_margin} {
      return 0
    }
  }
  return 1
}

proc worst_hold {scene} {
  set path [lindex [find_timing_paths -path_delay min -scene $scene -sort_by_slack] 0]
  format "%s -> %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
foreach scene $scenes {
  puts [format "trim: %s setup %.1f ps, hold %.1f ps before, worst hold %s" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] [worst_hold $scene]]
}

# Whether every hold path through a cell keeps the margin as the cell stands
# The cell is timed in place here, not estimated, so the margin is smaller.
set shrink_margin 10.0
proc hold_holds {name {margin {}}} {
  global scenes shrink_margin
  if {$margin eq ""} {
    set margin $shrink_margin
  }
  foreach scene $scenes {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scene $scene]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < $margin} {
      return 0
    }
  }
  return 1
}

# Give a hold cell of the path a smaller size or a faster threshold that keeps
# hold, if any, trying the fastest first
# A faster hold cell loses about three times as much delay at the slow corner
# as at the fast one, so it buys setup for little hold. The thresholds share
# one footprint, and a smaller size fits inside the old cell.
set hold_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set hold_flavours {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
proc shrink_hold_cell {path} {
  global block hold_sizes hold_flavours resized
  foreach entry [lsort -real -decreasing -index 1 [path_hold_cells $path]] {
    set name [lindex $entry 0]
    set master [[[$block findInst $name] getMaster] getName]
    if {![regexp {^(HB[1-4]xp67)(_ASAP7_75t_.*)$} $master -> size flavour]} {
      continue
    }
    set faster [lrange $hold_flavours 0 [lsearch $hold_flavours $flavour]]
    foreach smaller [lrange $hold_sizes 0 [lsearch $hold_sizes $size]] {
      foreach threshold $faster {
        if {"$smaller$threshold" eq $master} {
          continue
        }
        replace_cell $name $smaller$threshold
        if {[hold_holds $name]} {
          dict set resized $name 1
          return $name
        }
      }
    }
    replace_cell $name $master
  }
  return ""
}

# Give a logic cell of the path a faster threshold of the same footprint, if
# any keeps hold, trying the cell with the most delay first
# This comes last, where no hold cell of the path can go or shrink: the
# response registers are clocked ahead of the mean, so resp_tready can miss
# setup with every hold cell that shift needs still in place. A faster logic
# cell changes no wire, and the flat timing of these top paths has read their
# hold within 1 ps of this session, so the hold test keeps 5 ps in hand.
set logic_flavours {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
set speed_margin 5.0
proc speed_logic_cell {path} {
  global block logic_flavours resized speed_margin
  set cells {}
  set input_arrival {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set input_arrival [get_property $point arrival]
    } elseif {$input_arrival ne ""} {
      lappend cells [list [get_full_name $cell] [expr {[get_property $point arrival] - $input_arrival}]]
      set input_arrival {}
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $cells] {
    set name [lindex $entry 0]
    set master [[[$block findInst $name] getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|HB)} $master]} {
      continue
    }
    if {![regexp {^(.*)(_ASAP7_75t_(R|L|SL))$} $master -> stem flavour]} {
      continue
    }
    foreach threshold [lrange $logic_flavours 0 [lsearch $logic_flavours $flavour]-1] {
      if {[catch {replace_cell $name $stem$threshold}]} {
        continue
      }
      if {[hold_holds $name $speed_margin]} {
        dict set resized $name 1
        return $name
      }
    }
    replace_cell $name $master
  }
  return ""
}

# Take out one hold cell a path in each round
# Each cell goes at once, so that the hold test of the next one sees the
# joined nets of those before it.
set removed {}
set resized [dict create]
set touched_nets [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set paths [setup_paths]
  if {![llength $paths]} {
    break
  }
  set taken 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set current [find_timing_paths -to [get_pins $endpoint] -path_delay max -scene func25_slow]
    if {![llength $current] || [get_property [lindex $current 0] slack] >= $setup_aim} {
      continue
    }
    set gone 0
    foreach entry [lsort -real -decreasing -index 1 [path_hold_cells [lindex $current 0]]] {
      set name [lindex $entry 0]
      if {![hold_allows $name]} {
        continue
      }
      set gone 1
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched_nets [$net getName] 1
        }
      }
      remove_buffers $name
      lappend removed $name
      incr taken
      break
    }
    if {!$gone && ([shrink_hold_cell [lindex $current 0]] ne "" || [speed_logic_cell [lindex $current 0]] ne "")} {
      incr taken
    }
  }
  puts "trim: round $round, [llength $paths] paths under the aim, $taken hold cells out"
  if {!$taken} {
    foreach path $paths {
      puts [format "trim: left %.1f ps %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    break
  }
}
puts "trim: hold cells out: [lsort $removed]"
puts "trim: cells made smaller or faster: [lsort [dict keys $resized]]"

# Route the nets of each changed cell again
foreach name [dict keys $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}

# Give every input port a buffer of its own
# Timing-driven global placement can leave a buffer on a port, which the port
# buffering then passes by and the placement's repair takes out again. Such a
# port meets logic directly. Clock inputs keep their own tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set core_box [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {min(max($pin_x, [$core_box xMin]), [$core_box xMax]) / double($micron)}]
  set y [expr {min(max($pin_y, [$core_box yMin]), [$core_box yMax]) / double($micron)}]
  set buffer [insert_buffer -net [get_nets $name] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
                -buffer_name port_buffer -net_name port_net]
  set inst [$block findInst [get_full_name $buffer]]
  lappend port_buffers $inst
  foreach iterm [$inst getITerms] {
    set buffer_net [$iterm getNet]
    if {$buffer_net ne "NULL" && [$buffer_net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$buffer_net getName] 1
    }
  }
  puts "trim: input port $name met logic directly, buffered by [$inst getName]"
}

# Legalize the new port buffers alone
if {[llength $port_buffers]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $port_buffers && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
puts "trim: [llength $port_buffers] input ports buffered"

# Report setup and hold before routing
foreach scene $scenes {
  puts [format "trim: %s setup %.1f ps, hold %.1f ps (estimated on the joined nets)" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts "trim: [llength $removed] hold cells taken out and [dict size $resized] cells made smaller or faster in all"

# Route the joined nets again
# A smaller hold cell keeps its origin and fits inside the old one, so no
# other cell moves.
global_route -start_incremental
check_placement -verbose
set nets {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend nets $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trim: [llength $nets] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [file normalize $build/logs/trim_drc.rpt] -verbose 1
set markers [finish_route]
puts "trim: $markers markers left after routing"

# Fill the rows again
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_def $build/5_5_trim.def
puts "trim: wrote $build/5_5_trim.def"
drt::check_drc -output_file $build/logs/trim_fill_drc.rpt

# Extract the wires and time again
define_process_corner -ext_model_index 0 X
file delete $build/5_5_trim.spef
extract_parasitics -ext_model_file $rc_rules
write_spef $build/5_5_trim.spef
puts "trim: wrote $build/5_5_trim.spef"
read_spef -name trimmed $build/5_5_trim.spef
foreach scene $scenes {
  lassign [split $scene _] mode corner
  define_scene ${scene}_trimmed -mode $mode -liberty [dict get $corner_libs $corner] -spef trimmed
  puts [format "trim: %s setup %.1f ps, hold %.1f ps (extracted), worst hold %s" $scene \
    [worst_slack -max -scene ${scene}_trimmed] [worst_slack -min -scene ${scene}_trimmed] [worst_hold ${scene}_trimmed]]
}
