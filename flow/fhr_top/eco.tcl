# fhr_top hold repair in shift on the routed layout

source [file join [file dirname [info script]] keep_enable.tcl]

# The shift-mode hold repair before routing works from estimated wires, and
# the long clock paths of shift miss by a few tens of picoseconds once the
# wires are extracted. This step repairs them on the extracted wires, places
# only the new buffers, and routes only the nets that they touch.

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

define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach tag {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${tag}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${tag}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${tag}_${process}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
  read_liberty -corner $corner $port_views/fhr_port_$corner.lib
}

# Load the routed top with its extracted wires
read_def $build/5_3_fill.def
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# The hold cells take the place of chains of small buffers in hold repair.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef -corner slow $build/5_3_fill.spef
read_spef -corner fast $build/5_3_fill.spef
set ::clock_tree_built 1
read_sdc constraints/fhr_top/shift$::env(GRADE_SUFFIX).sdc
set_propagated_clock [all_clocks]
puts [format "eco: shift hold before %.1f ps, %.1f ps in all" [worst_slack -min] [total_negative_slack -min]]

# Note every cell's master and place
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Hang each SRAM pair's clock buffer for its lead at both corners
# The tree step sets each pair's lead from estimated wires at one corner,
# and the extracted wires move it by up to 50 ps, differently at the two
# corners, because a tap with more wire in its path slows less from the fast
# corner to the slow one. Each pair's own buffer takes the net of the core
# tree within reach and the size and threshold that bring every register's
# lead nearest the lower bound of each corner plus the aim, within the upper
# bounds, counting 0.1 ps for each micrometre of new wire. Nets that lose the
# buffer are routed again below. Buffers weaker than BUFx4 are left out, as
# they drive the long wire to the macros' pins beyond the clock slew limit.
proc late_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}
proc late_span {pins scene} {
  set times [lmap pin $pins {late_arrival $pin $scene}]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}
set lead_bounds {slow {0.0 150.0} fast {32.0 150.0}}
set lead_aim 20.0
set lead_scenes {slow fast}
set lead_reach 60.0
set lead_wire_cost 0.1

# Leads of the earliest and latest register at each corner
proc pair_leads {register_span sram_pins} {
  global lead_scenes
  set leads {}
  foreach scene $lead_scenes {
    lassign [dict get $register_span $scene] first last
    lassign [late_span $sram_pins $scene] sram_first sram_last
    lappend leads [expr {$first - $sram_last}] [expr {$last - $sram_first}]
  }
  return $leads
}
proc lead_cost {leads} {
  global lead_scenes lead_bounds lead_aim
  set cost 0.0
  foreach scene $lead_scenes {low high} $leads {
    lassign [dict get $lead_bounds $scene] lower upper
    set cost [expr {$cost + max(0.0, $lower + $lead_aim - $low) + max(0.0, $high - $upper + $lead_aim) \
      + 0.05 * max(0.0, $low - $lower - $lead_aim)}]
  }
  return $cost
}
proc lead_margin {leads} {
  global lead_scenes lead_bounds
  set margin 1e9
  foreach scene $lead_scenes {low high} $leads {
    lassign [dict get $lead_bounds $scene] lower upper
    set margin [expr {min($margin, $low - $lower, $upper - $high)}]
  }
  return $margin
}
set lead_masters {}
foreach size {BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
  foreach flavour {R L SL} {
    lappend lead_masters ${size}_ASAP7_75t_$flavour
  }
}
set dbu [$block getDbUnitsPerMicron]

# Collect the nets of the core tree above the gates
set tree_nets {}
set front [list [[[$block findInst u_core_clock_mux.u_cell] findITerm Y] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
  }
  set front $next
}
set lead_nets {}
foreach net $tree_nets {
  set sram_load 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram7_256x256"} {
      set sram_load 1
    }
  }
  if {!$sram_load} {
    lappend lead_nets $net
  }
}
puts "eco: [llength $lead_nets] nets of the core tree above the gates to hang SRAM clocks on"

set moved_nets {}
foreach column [lsort -integer [lmap inst [get_cells u_column*.u_pair.u_sram_a] {
    regexp {u_column(\d+)} [get_full_name $inst] -> number; set number}]] {
  set registers [get_pins "u_column$column.sram_*/CLK u_column$column.write_data*/CLK"]
  set sram_pins [get_pins "u_column$column.u_pair.u_sram_*/clk"]
  set register_span [dict create]
  foreach scene $lead_scenes {
    dict set register_span $scene [late_span $registers $scene]
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $sram_pins 0]] -filter "direction == output"] 0]
  set buffer_name [get_full_name [get_cells -of_objects $driver]]
  set buffer [$block findInst $buffer_name]
  set input [$buffer findITerm A]
  set start_net [$input getNet]
  set start_master [[$buffer getMaster] getName]
  lassign [pin_location $input] buffer_x buffer_y
  set best {}
  set best_cost 1e9
  set start_leads {}
  foreach net $lead_nets {
    set reach 0.0
    if {$net ne $start_net} {
      set nearest 1e9
      foreach iterm [$net getITerms] {
        lassign [pin_location $iterm] x y
        set nearest [expr {min($nearest, (abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu))}]
      }
      if {$nearest > $lead_reach} continue
      set reach $nearest
    }
    $input disconnect
    $input connect $net
    foreach master [concat [list $start_master] $lead_masters] {
      replace_cell $buffer_name $master
      set leads [pair_leads $register_span $sram_pins]
      if {$net eq $start_net && $master eq $start_master && $start_leads eq {}} {
        set start_leads $leads
      }
      set cost [expr {[lead_cost $leads] + $lead_wire_cost * $reach}]
      if {$cost < $best_cost} {
        set best [list $net $master $leads]
        set best_cost $cost
      }
    }
  }
  lassign $best net master leads
  $input disconnect
  $input connect $net
  replace_cell $buffer_name $master
  if {$net ne $start_net} {
    lappend moved_nets [$start_net getName]
  }
  puts [format "eco: column %d SRAM lead %s ps on %s with %s, now %s ps on %s with %s" $column \
    [join [lmap lead $start_leads {format %.1f $lead}] /] [$start_net getName] $start_master \
    [join [lmap lead $leads {format %.1f $lead}] /] [$net getName] $master]
}

# Bring each partition's scan pin to its target on the extracted wires
# In shift every register of a partition runs on its scan pin, whose target
# is the top registers' mean arrival less the partition's mean register
# latency from that pin in the shift view, so that the flat mean arrival
# over every register, from which the tester's zero minimum delays count,
# equals the top's own. The view's latency carries no OCV derate, and the
# constraints' late derate of 5% is applied to it here. The tree step aims
# the pins early, and delay buffers at the pin now add what is missing.
set latency_file [open $port_views/fhr_port_shift_slow.latency]
set latency_line [gets $latency_file]
close $latency_file
if {![regexp {mean ([0-9.]+)} $latency_line -> scan_mean]} {
  error "eco: no scan pin latency in $port_views/fhr_port_shift_slow.latency"
}
set late_derate 1.05
set scan_middle [expr {$late_derate * $scan_mean}]
set top_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^u_port\d+/|u_sram_} [get_full_name $pin]]} {
    lappend top_clock_pins $pin
  }
}
set total 0.0
foreach pin $top_clock_pins {
  set total [expr {$total + [late_arrival $pin slow]}]
}
set top_mean [expr {$total / [llength $top_clock_pins]}]
# Each new buffer takes the size and threshold that bring the pin nearest
# its target, and one is added only while the pin is early by more than half
# the smallest buffer's delay.
set scan_step 6.0
set scan_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f} {
  foreach flavour {SL L R} {
    lappend scan_masters ${size}_ASAP7_75t_$flavour
  }
}
foreach column [lsort -integer [lmap inst [get_cells u_port*] {regsub {u_port} [get_full_name $inst] {}}]] {
  set pin [get_pins u_port$column/scan_clk]
  set pin_before [late_arrival $pin slow]
  set target [expr {$top_mean - $scan_middle}]
  set count 0
  while {[late_arrival $pin slow] < $target - $scan_step && $count < 6} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list $pin] -buffer_name scan_trim${column}_$count \
      -net_name scan_trim${column}_net$count
    set name [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    set best_master ""
    set best_error 1e9
    foreach master $scan_masters {
      replace_cell $name $master
      set error [expr {abs([late_arrival $pin slow] - $target)}]
      if {$error < $best_error} {
        set best_master $master
        set best_error $error
      }
    }
    replace_cell $name $best_master
    incr count
  }
  puts [format "eco: partition %d scan pin %.1f ps, target %.1f ps from the top's mean %.1f ps over %d registers: %d delay buffers, now %.1f ps" \
    $column $pin_before $target $top_mean [llength $top_clock_pins] $count [late_arrival $pin slow]]
}

# Count the outputs' zero minimum delay from the flat mean
# The tester's reference in shift is the mean arrival over every register,
# and the partitions' 82,000 registers set it. At the fast corner they come
# in some 20 ps after the top's own, which the top alone does not see, so the
# repair below holds the outputs to the flat mean, estimated from each scan
# pin and the shift views' mean latency. Inputs only gain from it.
set flat_shift 0.0
foreach scene $lead_scenes {
  set latency_file [open $port_views/fhr_port_shift_$scene.latency]
  set latency_line [gets $latency_file]
  close $latency_file
  if {![regexp {registers ([0-9]+) .*mean ([0-9.]+)} $latency_line -> port_registers latency]} {
    error "eco: no scan pin latency in $port_views/fhr_port_shift_$scene.latency"
  }
  set total 0.0
  foreach pin $top_clock_pins {
    set total [expr {$total + [late_arrival $pin $scene]}]
  }
  set top_scene_mean [expr {$total / [llength $top_clock_pins]}]
  set port_total 0.0
  set port_count 0
  foreach pin [get_pins u_port*/scan_clk] {
    set port_total [expr {$port_total + $port_registers * ([late_arrival $pin $scene] + $late_derate * $latency)}]
    incr port_count $port_registers
  }
  set flat_mean [expr {($total + $port_total) / ([llength $top_clock_pins] + $port_count)}]
  set flat_shift [expr {max($flat_shift, $flat_mean - $top_scene_mean)}]
  puts [format "eco: %s corner top registers %.1f ps, flat mean %.1f ps" $scene $top_scene_mean $flat_mean]
}
set_output_delay {*}$shift_io -min [expr {-$flat_shift}] $shift_outputs
puts [format "eco: outputs held %.1f ps after the top's mean arrival in the repair" $flat_shift]

# Repair hold in shift, and place the new buffers
set hold_margin 5.0
global_route -start_incremental
keep_enable_fork
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
release_enable_fork
detailed_placement
check_placement -verbose

# Route again every net of a new, resized or moved cell
set changed {}
set added 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before [$inst getName]]} {
    incr added
  } elseif {[dict get $before [$inst getName]] eq $now} {
    continue
  }
  lappend changed $inst
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $moved_nets {
  dict set nets $name [$block findNet $name]
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, [expr {[llength $changed] - $added}] changed, [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [file normalize $build/logs/eco_drc.rpt] -verbose 1
set markers [finish_route]
puts "eco: $markers markers left after routing"

# Route the nets of any marker left once more, from fresh guides
proc marker_nets {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name ni {VDD VSS}} {
          lappend names $name
        }
      }
    }
  }
  close $channel
  lsort -unique $names
}
for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
  # The rule check gives the spacing markers, and the router's own report
  # the opens too.
  drt::check_drc -output_file $build/logs/eco_left_$round.rpt
  set repair_nets [lsort -unique [concat [marker_nets $build/logs/eco_left_$round.rpt] [marker_nets $build/logs/eco_drc.rpt]]]
  global_route -start_incremental
  foreach name $repair_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # Touch one pin so that the incremental global route takes the net up
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [file normalize $build/logs/eco_drc.rpt] -verbose 1
  set markers [finish_route]
  puts "eco: $markers markers left after routing [llength $repair_nets] nets again (round $round)"
}
write_def $build/5_4_eco_route.def
puts "eco: wrote $build/5_4_eco_route.def"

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
write_def $build/5_4_eco.def
puts "eco: wrote $build/5_4_eco.def"
drt::check_drc -output_file $build/logs/eco_fill_drc.rpt

# Extract the wires for timing
# A layout with a short or an open gets no parasitics, and the steps that
# need them stop at the missing file.
define_process_corner -ext_model_index 0 X
file delete $build/5_4_eco.spef
if {[catch {extract_parasitics -ext_model_file $rc_rules} message]} {
  puts "eco: no parasitics: $message"
} else {
  write_spef $build/5_4_eco.spef
  puts "eco: wrote $build/5_4_eco.spef"
  read_spef -corner slow $build/5_4_eco.spef
  read_spef -corner fast $build/5_4_eco.spef
  puts [format "eco: shift hold after %.1f ps, %.1f ps in all" [worst_slack -min] [total_negative_slack -min]]

  # Trim each pair's lead on the extracted wires by threshold alone
  # A new size or net needs routing again, which moved leads by up to 15 ps
  # after each earlier trim. The thresholds of one size share a footprint, so
  # a swap keeps every wire and the extracted figures stay exact.
  set trimmed 0
  foreach column [lsort -integer [lmap inst [get_cells u_column*.u_pair.u_sram_a] {
      regexp {u_column(\d+)} [get_full_name $inst] -> number; set number}]] {
    set registers [get_pins "u_column$column.sram_*/CLK u_column$column.write_data*/CLK"]
    set sram_pins [get_pins "u_column$column.u_pair.u_sram_*/clk"]
    set register_span [dict create]
    foreach scene $lead_scenes {
      dict set register_span $scene [late_span $registers $scene]
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $sram_pins 0]] -filter "direction == output"] 0]
    set buffer_name [get_full_name [get_cells -of_objects $driver]]
    set start_master [[[$block findInst $buffer_name] getMaster] getName]
    regsub {_ASAP7_75t_(R|L|SL)$} $start_master {} size
    set start_leads [pair_leads $register_span $sram_pins]
    set best_master $start_master
    set best_leads $start_leads
    foreach flavour {R L SL} {
      set master ${size}_ASAP7_75t_$flavour
      replace_cell $buffer_name $master
      set leads [pair_leads $register_span $sram_pins]
      if {[lead_cost $leads] < [lead_cost $best_leads] - 0.5} {
        set best_master $master
        set best_leads $leads
      }
    }
    replace_cell $buffer_name $best_master
    if {$best_master ne $start_master} {
      incr trimmed
    }
    puts [format "eco: column %d extracted SRAM lead %s ps with %s, %s ps with %s, margin %.1f ps" $column \
      [join [lmap lead $start_leads {format %.1f $lead}] /] $start_master \
      [join [lmap lead $best_leads {format %.1f $lead}] /] $best_master [lead_margin $best_leads]]
  }
  if {$trimmed} {
    write_def $build/5_4_eco.def
    puts "eco: $trimmed pair buffers swapped in threshold, wrote $build/5_4_eco.def again"
  }
}
