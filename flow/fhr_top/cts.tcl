# fhr_top clock tree

source [file join [file dirname [info script]] keep_enable.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set port_views $::env(PORT_VIEWS)
set_thread_count $::env(THREADS)

# Load the placed top at both corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $port_views/fhr_port.lef

define_corners slow fast
set lib_dir $platform/lib/NLDM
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

read_def $build/3_3_place.def
set sdc_file constraints/fhr_top/func25$::env(GRADE_SUFFIX).sdc
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# The hold cells take the place of chains of small buffers in hold repair.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5
# The platform's clock value is more than twice M5's own and would size the
# tree for a resistance that the router never gives it.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place each clock gate among its registers
# The placer leaves a gate where its enable logic pulls it, up to 130 um from
# the 522 write registers that it clocks, and the tree behind it then takes
# six levels and over 200 ps. A column tree balances its plain registers to
# its slowest gate, so one such gate made a whole column 230 ps late. Each
# gate moves to the centre of its registers, and the rows are legalized.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  incr moved_gates
}
detailed_placement
puts "cts: $moved_gates clock gates placed among their registers"

# Take the SRAM clock pins off the root
# The tree builder would put them on a macro tree of their own, far from
# their registers. They go back on the register tree once it is built.
set sram_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    regexp {u_column(\d+)} [$inst getName] -> column
    set pin [$inst findITerm clk]
    dict lappend sram_pins $column $pin
    $pin disconnect
  }
}
set columns [lsort -integer [dict keys $sram_pins]]
puts "cts: [expr {2 * [llength $columns]}] SRAM clock pins taken off the root"

# Take the partitions' scan pins off scan_clk
# In shift the partitions' chains must switch with the top's registers, which
# take scan_clk through the test mux and the whole core trunk. Their scan pins
# get a trunk of their own below, built like the core trunk. Fed from the core
# feed they switched with the top, but then differed from the RTL, where they
# take scan_clk (run 20). Left to the tree builder, the port net and the scan
# pins took two trees of six and seven levels, and the pins came in 115 to
# 130 ps after their core pins in shift, which no delay can undo (run 22).
set scan_net [$block findNet scan_clk]
set scan_port_pins {}
set scan_top_pins {}
foreach iterm [$scan_net getITerms] {
  if {[regexp {^u_port\d+$} [[$iterm getInst] getName]]} {
    lappend scan_port_pins $iterm
  } elseif {![$iterm isOutputSignal]} {
    lappend scan_top_pins $iterm
  }
}
foreach iterm [concat $scan_port_pins $scan_top_pins] {
  $iterm disconnect
}
puts "cts: [llength $scan_port_pins] partition scan pins and [llength $scan_top_pins] other pins taken off scan_clk"

# Find the column centres
set column_x [dict create]
foreach column $columns {
  set west [[[lindex [dict get $sram_pins $column] 0] getInst] getBBox]
  set east [[[lindex [dict get $sram_pins $column] 1] getInst] getBBox]
  set centre [expr {([$west xMin] + [$west xMax] + [$east xMin] + [$east xMax]) / 4}]
  dict set column_x $column $centre
}
set pitch [expr {([dict get $column_x 7] - [dict get $column_x 0]) / 7}]
set trunk_x [expr {([dict get $column_x 0] + [dict get $column_x 7]) / 2}]
set trunk_y [expr {round(4.32 * $dbu)}]

# Build the trunk along the ingest band
# A binary trunk of equal arms, from the band's centre to one tap under each
# column, gives every tap the same delay by its shape. Repeaters keep each
# wire of the trunk under 100 um. The trunk and the trees use
# super-low-threshold buffers, which shorten the insertion delay and with it
# the early-to-late spread of OCV that the port budgets and hold pay for.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set db [ord::get_db]
proc place_clock_buffer {name master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}
proc trunk_arm {name x0 x1 segments input {y ""}} {
  global trunk_buffer trunk_y
  if {$y eq ""} {
    set y $trunk_y
  }
  set net $input
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set x [expr {$x0 + ($x1 - $x0) * $segment / double($segments)}]
    set net [place_clock_buffer ${name}_$segment $trunk_buffer $x $y $net]
  }
  return $net
}

set mux [$block findInst u_core_clock_mux.u_cell]
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_R]
set root_net [[$mux findITerm Y] getNet]
set root_sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend root_sinks $iterm
  }
}
foreach iterm $root_sinks {
  $iterm disconnect
}
set trunk0 [place_clock_buffer core_trunk0 $trunk_buffer $trunk_x $trunk_y $root_net]
set trunk1 {}
foreach side {0 1} {
  lappend trunk1 [trunk_arm core_trunk1_$side $trunk_x [expr {$trunk_x + (4 * $side - 2) * $pitch}] 2 $trunk0]
}
set trunk2 {}
foreach arm {0 1 2 3} {
  set x0 [expr {$trunk_x + (4 * ($arm / 2) - 2) * $pitch}]
  lappend trunk2 [trunk_arm core_trunk2_$arm $x0 [expr {$trunk_x + (2 * $arm - 3) * $pitch}] 1 [lindex $trunk1 [expr {$arm / 2}]]]
}
set tap_nets [dict create]
foreach column $columns {
  set x0 [expr {$trunk_x + (2 * ($column / 2) - 3) * $pitch}]
  dict set tap_nets $column [trunk_arm core_tap$column $x0 [dict get $column_x $column] 1 [lindex $trunk2 [expr {$column / 2}]]]
}
puts [format "cts: trunk from %.1f um with taps %.1f um apart, %d sinks taken off the root" \
  [expr {$trunk_x / double($dbu)}] [expr {$pitch / double($dbu)}] [llength $root_sinks]]

# Feed each partition from its tap
# Two repeaters, one in the ring channel and one in the row gap under the
# partition's clock pin, carry the tap up to the pin.
set row_gap_y [expr {round(100.0 * $dbu)}]
set channel_y [expr {round(50.0 * $dbu)}]
set port_feeds [dict create]
foreach column $columns {
  set pin [[$block findInst u_port$column] findITerm core_clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set channel_net [place_clock_buffer core_port${column}_feed0 $trunk_buffer [dict get $column_x $column] $channel_y [dict get $tap_nets $column]]
  set pin_net [place_clock_buffer core_port${column}_feed1 BUFx12f_ASAP7_75t_SL $pin_x $row_gap_y $channel_net]
  dict set port_feeds $column $pin_net
}

# Carry scan_clk from its west pin to the trunk's centre
# Repeaters down the west bay and along the south band, under 100 um apart,
# bring it to the core test mux, the time test mux and the scan trunk.
set scan_pin_box [[$block findBTerm scan_clk] getBBox]
set scan_trunk_y [expr {round(8.64 * $dbu)}]
set scan_west_x [expr {[$scan_pin_box xMax] + 2000}]
set scan_feed [place_clock_buffer scan_feed0 $trunk_buffer $scan_west_x [$scan_pin_box yMin] $scan_net]
set scan_feed [place_clock_buffer scan_feed1 $trunk_buffer $scan_west_x $scan_trunk_y $scan_feed]
set scan_feed [trunk_arm scan_feed2 $scan_west_x $trunk_x \
  [expr {int(ceil(($trunk_x - $scan_west_x) / (95.0 * $dbu)))}] $scan_feed $scan_trunk_y]
foreach iterm $scan_top_pins {
  $iterm connect $scan_feed
}

# Build the scan trunk beside the core trunk
# The same taps, stage count and drive as the core trunk give each scan pin
# the core pin's path less the test mux, so that delay alone can set it.
set scan_trunk0 [place_clock_buffer scan_trunk0 $trunk_buffer $trunk_x $scan_trunk_y $scan_feed]
set scan_trunk1 {}
foreach side {0 1} {
  lappend scan_trunk1 [trunk_arm scan_trunk1_$side $trunk_x [expr {$trunk_x + (4 * $side - 2) * $pitch}] 2 $scan_trunk0 $scan_trunk_y]
}
set scan_trunk2 {}
foreach arm {0 1 2 3} {
  set x0 [expr {$trunk_x + (4 * ($arm / 2) - 2) * $pitch}]
  lappend scan_trunk2 [trunk_arm scan_trunk2_$arm $x0 [expr {$trunk_x + (2 * $arm - 3) * $pitch}] 1 \
    [lindex $scan_trunk1 [expr {$arm / 2}]] $scan_trunk_y]
}
set scan_feeds [dict create]
foreach column $columns {
  set x0 [expr {$trunk_x + (2 * ($column / 2) - 3) * $pitch}]
  set tap [trunk_arm scan_tap$column $x0 [dict get $column_x $column] 1 [lindex $scan_trunk2 [expr {$column / 2}]] $scan_trunk_y]
  set pin [[$block findInst u_port$column] findITerm scan_clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set channel_net [place_clock_buffer scan_port${column}_feed0 $trunk_buffer \
    [expr {[dict get $column_x $column] + round(2.0 * $dbu)}] $channel_y $tap]
  set pin_net [place_clock_buffer scan_port${column}_feed1 BUFx12f_ASAP7_75t_SL [expr {$pin_x + round(2.0 * $dbu)}] $row_gap_y $channel_net]
  $pin connect $pin_net
}
set scan_trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^scan_(feed|trunk|tap|port)} [$net getName]]} {
    lappend scan_trunk_nets $net
  }
}
puts "cts: scan trunk of [llength $scan_trunk_nets] nets from the scan_clk pin to [llength $scan_port_pins] partition scan pins"

# Give each column's registers a root of their own behind its tap
set register_roots [dict create]
foreach column $columns {
  dict set register_roots $column [place_clock_buffer core_column$column $trunk_buffer [dict get $column_x $column] [expr {$trunk_y + round(2.0 * $dbu)}] [dict get $tap_nets $column]]
}

# Move each sink to its column
# A partition goes to its own feed, any other sink to the nearest column.
set column_sinks [dict create]
foreach iterm $root_sinks {
  set inst [$iterm getInst]
  if {[regexp {^u_port(\d+)$} [$inst getName] -> column]} {
    $iterm connect [dict get $port_feeds $column]
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column [expr {max(0, min(7, int(floor(($x - [dict get $column_x 0]) / double($pitch) + 0.5))))}]
  $iterm connect [dict get $register_roots $column]
  dict incr column_sinks $column
}
set loaded_columns [lsort -integer [dict keys $column_sinks]]

# Remove the root of a column that took no sinks
foreach column $columns {
  if {$column ni $loaded_columns} {
    set root [dict get $register_roots $column]
    set root_buffer [$block findInst core_column$column]
    odb::dbInst_destroy $root_buffer
    odb::dbNet_destroy $root
    dict unset register_roots $column
    puts "cts: column $column has no register of its own, its root removed"
  }
}
puts "cts: register sinks by column [lmap column $columns {expr {[dict exists $column_sinks $column] ? [dict get $column_sinks $column] : 0}}]"

# Build the gated branches first, then the column trees over them
# The column trees then see each gate's own tree behind it and balance its
# registers against the plain ones.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew 30.0
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew -clone_clock_gates
set tree_nets [lmap column $loaded_columns {[dict get $register_roots $column] getName}]
lappend tree_nets [[[[$block findInst u_time_clock_mux.u_cell] findITerm Y] getNet] getName]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Give the scan trunk the core trunk's wide rule
set trunk_rule [[$block findNet core_trunk0_clock] getNonDefaultRule]
if {$trunk_rule ne "NULL"} {
  foreach net $scan_trunk_nets {
    $net setNonDefaultRule $trunk_rule
  }
}
estimate_parasitics -placement

# Measure without derates until the constraints are read again
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}
proc mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value < 1e6} {
      lappend values $value
    }
  }
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
}
proc location {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# Balance the columns and the partitions
# Each column tree ends as late as its slowest gated branch, and a partition
# switches its registers a view's latency after its pin. Every column root
# and every partition feed is delayed to the latest of them, so that the
# registers of all columns and all partitions switch together.
proc view_latency {lib {pin core_clk}} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {values\("([0-9.]+),([0-9.]+)} $text -> first second
    lappend values $second
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}
proc tree_registers {net} {
  set registers {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[string match BUF* $ref]} {
          lappend next [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
        } elseif {[string match ICG* $ref]} {
          lappend next [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]]
        } elseif {[string match *DFF* $ref] || [string match SDF* $ref]} {
          lappend registers $pin
        }
      }
    }
    set front $next
  }
  return $registers
}
proc delay_pin {pin delay name} {
  set target [expr {[get_property [get_pins $pin] arrival_max_rise] + $delay}]
  set count 0
  while {[get_property [get_pins $pin] arrival_max_rise] < $target - 12.0 && $count < 80} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list $pin] -buffer_name ${name}_$count -net_name ${name}_net$count
    estimate_parasitics -placement
    incr count
  }
  return $count
}

estimate_parasitics -placement
set port_latency [view_latency $port_views/fhr_port_slow.lib]
set column_arrival [dict create]
set port_arrival [dict create]
foreach column $loaded_columns {
  dict set column_arrival $column [mean_arrival [tree_registers [[dict get $register_roots $column] getName]]]
}
foreach column $columns {
  dict set port_arrival $column [expr {[get_property [get_pins u_port$column/core_clk] arrival_max_rise] + $port_latency}]
}
set balance_target [tcl::mathfunc::max {*}[dict values $column_arrival] {*}[dict values $port_arrival]]
foreach column $columns {
  set port_buffers [delay_pin core_port${column}_feed0/A [expr {$balance_target - [dict get $port_arrival $column]}] port_delay$column]
  if {$column ni $loaded_columns} {
    puts [format "cts: column %d partition %.1f ps, target %.1f ps: %d delay buffers" \
      $column [dict get $port_arrival $column] $balance_target $port_buffers]
    continue
  }
  set column_buffers [delay_pin core_column$column/A [expr {$balance_target - [dict get $column_arrival $column]}] column_delay$column]
  puts [format "cts: column %d registers %.1f ps, partition %.1f ps, target %.1f ps: %d and %d delay buffers" \
    $column [dict get $column_arrival $column] [dict get $port_arrival $column] $balance_target $column_buffers $port_buffers]
}
puts [format "cts: partition latency %.1f ps from its view" $port_latency]

set mux_scan [get_property [get_pins u_core_clock_mux.u_cell/B1] arrival_max_rise]
set mux_core [get_property [get_pins u_core_clock_mux.u_cell/A1] arrival_max_rise]

# Delay each partition's scan pin to its target in shift
# In shift scan_clk enters the core trunk at the test mux, so a partition's
# core pin then sees the mux's scan input plus the trunk from the mux to that
# pin. Every register of a partition runs on its scan pin in shift, so the
# pin's target is that arrival plus the view's core pin latency less the
# mean of its registers' latency from the scan pin in shift, which puts the
# partition's registers' mean on the top's.
set latency_file [open $port_views/fhr_port_shift_slow.latency]
set latency_line [gets $latency_file]
close $latency_file
if {![regexp {min ([0-9.]+) max ([0-9.]+) mean ([0-9.]+)} $latency_line -> scan_least scan_most port_scan_latency]} {
  error "cts: no scan pin latency in $port_views/fhr_port_shift_slow.latency"
}

# Aim each scan pin early, and let the routed layout add the rest
# The routed scan path came out 11 to 38 ps slower than this estimate (run
# 23), and delay can only be added, so the ECO step adds the last buffers on
# the extracted wires.
set scan_early 20.0
foreach column $columns {
  set core_pin [get_property [get_pins u_port$column/core_clk] arrival_max_rise]
  set scan_pin [get_property [get_pins u_port$column/scan_clk] arrival_max_rise]
  set shift_target [expr {$mux_scan + $core_pin - $mux_core + $port_latency - $port_scan_latency - $scan_early}]
  set scan_buffers [delay_pin u_port$column/scan_clk [expr {$shift_target - $scan_pin}] scan_delay$column]
  puts [format "cts: partition %d scan pin %.1f ps, target %.1f ps in shift: %d delay buffers, now %.1f ps" \
    $column $scan_pin $shift_target $scan_buffers [get_property [get_pins u_port$column/scan_clk] arrival_max_rise]]
}
puts [format "cts: partition registers %.1f to %.1f ps after the scan pin in shift" $scan_least $scan_most]

# Delay the time tree's scan input to the core registers' arrival in shift
# In shift both trees carry scan_clk, so the time unit's crossings into its
# core copies and the chains' links between the two trees become paths of
# one clock. The time tree is a few buffers deep and the core tree runs the
# whole trunk and its balance delays, so without this its registers switch
# some 800 ps before the core registers that they feed. The functional input
# of the mux is left alone: time_clk is timed on its own tree.
set time_registers [tree_registers [get_full_name [get_nets -of_objects [get_pins u_time_clock_mux.u_cell/Y]]]]
set time_tree [expr {[mean_arrival $time_registers] - [arrival u_time_clock_mux.u_cell/A1]}]
set time_scan [arrival u_time_clock_mux.u_cell/B1]
set core_shift [expr {$mux_scan + $balance_target - $mux_core}]
set time_buffers [delay_pin u_time_clock_mux.u_cell/B1 [expr {$core_shift - $time_scan - $time_tree}] time_scan_delay]
puts [format "cts: time registers in shift %.1f ps (%d registers), core registers %.1f ps: %d delay buffers" \
  [expr {$time_scan + $time_tree}] [llength $time_registers] $core_shift $time_buffers]

# Collect the core tree's nets above the clock gates
set core_root [get_full_name [get_nets -of_objects [get_pins u_core_clock_mux.u_cell/Y]]]
set open_nets {}
set front [list $core_root]
while {[llength $front]} {
  set next {}
  foreach net $front {
    lappend open_nets $net
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend next [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
      }
    }
  }
  set front $next
}
puts "cts: [llength $open_nets] nets of the core tree above the gates"

# Hang each SRAM pair on the register tree
# Every write and arbiter register must lead its pair by 32 ps at the fast
# corner, or hold at the SRAM inputs needs buffers there. With the registers
# spread over up to 40 ps, and the routed layout's trim settling near 90 ps
# at the slow corner (runs 24 to 27), the pair's mean lead is aimed at 85 ps
# here, so that the repair after the tree puts no hold buffer on the SRAM
# inputs that the trim would make needless. Of the nets near the pair, the one
# whose driver switches early by that lead and the delay of a buffer of the
# pair's own is taken.
set sram_lead 85.0
set sram_buffer BUFx8_ASAP7_75t_SL
proc nearest_net {target x y} {
  global open_nets
  set best ""
  set best_cost 1e9
  foreach net $open_nets {
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    lassign [location $driver] driver_x driver_y
    set cost [expr {abs([arrival $driver] - $target) + 0.2 * (abs($driver_x - $x) + abs($driver_y - $y))}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}
proc pair_lead {column} {
  set registers [get_pins "u_column$column.sram_*/CLK u_column$column.write_data*/CLK"]
  expr {[mean_arrival $registers] - [mean_arrival [get_pins "u_column$column.u_pair.u_sram_*/clk"]]}
}

# Bring late gated branches forward
# A gate whose registers come in well after the balance target, such as a
# write gate with 512 registers spread along its column, widens the top's
# skew. Its clock pin is moved to a net of the core tree that switches
# earlier by what it is late.
set branch_tolerance 10.0
set advanced 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gate [$inst getName]
  if {$gate eq "u_ingest.u_input_gate.u_cell"} continue
  set registers [tree_registers [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]]
  if {![llength $registers]} continue
  set late [expr {[mean_arrival $registers] - $balance_target}]
  if {$late <= $branch_tolerance} continue
  lassign [location [get_pins $gate/CLK]] x y
  set net [$block findNet [nearest_net [expr {[arrival $gate/CLK] - $late}] $x $y]]
  set clock_iterm [$inst findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect $net
  estimate_parasitics -placement
  puts [format "cts: gate %s %.1f ps late, now %.1f ps on %s" $gate $late \
    [expr {[mean_arrival $registers] - $balance_target}] [$net getName]]
  incr advanced
}
puts "cts: $advanced late gated branches brought forward"

# Clock the ingest input registers a little ahead of the rest
# The ingest inputs may change at the mean clock arrival itself (no minimum
# input delay), so an input register that switches after the mean needs hold
# padding on each of its 600 inputs, and the padding's delay cells then take
# a large part of the 530 ps setup budget at the slow corner. Their gate is
# moved to a net that switches them ahead of the mean by the lead below.
set ingest_lead 20.0
set ingest_gate u_ingest.u_input_gate.u_cell
set ingest_registers [tree_registers [get_full_name [get_nets -of_objects [get_pins $ingest_gate/GCLK]]]]
set ingest_before [mean_arrival $ingest_registers]
set ingest_target [expr {[arrival $ingest_gate/CLK] - ($ingest_before - ($balance_target - $ingest_lead))}]
lassign [location [get_pins $ingest_gate/CLK]] x y
set ingest_net [$block findNet [nearest_net $ingest_target $x $y]]
set ingest_clock [[$block findInst $ingest_gate] findITerm CLK]
$ingest_clock disconnect
$ingest_clock connect $ingest_net
estimate_parasitics -placement
puts [format "cts: ingest input registers %.1f ps before, %.1f ps now on %s, core registers %.1f ps" \
  $ingest_before [mean_arrival $ingest_registers] [$ingest_net getName] $balance_target]

# Clock the registers that take resp_tready ahead of the mean as well
# The response ready may change at the mean clock arrival too, and the two
# plain registers that it feeds sat on a late leaf, 60 ps after the mean at
# the fast corner. Hold repair then padded the port's net ahead of its fork
# to the response gate, whose enable lost the same delay from its setup
# (run 24, 30 ps short). Each such register is moved to a net of the tree
# that switches it ahead of the mean by the ingest lead.
set response_registers {}
set seen_cells {}
set front [list [[$block findBTerm resp_tready] getNet]]
for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen_cells $name]} continue
      dict set seen_cells $name 1
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend response_registers $name
      } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set front $next
}
set response_moved 0
foreach name $response_registers {
  set cell [get_cells $name]
  set clock_pin [get_pins [get_full_name $cell]/CLK]
  set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
  set before_move [arrival $clock_pin]
  lassign [location $clock_pin] x y
  set net [$block findNet [nearest_net [expr {$balance_target - $ingest_lead}] $x $y]]
  set iterm [$block findITerm [get_full_name $clock_pin]]
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
  puts [format "cts: response register %s %.1f ps on %s, now %.1f ps on %s" [get_full_name $cell] \
    $before_move $clock_net [arrival $clock_pin] [$net getName]]
  incr response_moved
}
puts "cts: $response_moved response registers clocked ahead of the mean"

# Give each pair a buffer of its own, first on a net that switches the lead early
foreach column $columns {
  set registers [get_pins "u_column$column.sram_*/CLK u_column$column.write_data*/CLK"]
  lassign [location [lindex [get_pins "u_column$column.u_pair.u_sram_a/clk"] 0]] x y
  set net [$block findNet [nearest_net [expr {[mean_arrival $registers] - $sram_lead}] $x $y]]
  set loads {}
  foreach pin [dict get $sram_pins $column] {
    $pin connect $net
    lappend loads [get_full_name [get_pins "[[$pin getInst] getName]/clk"]]
  }
  insert_buffer -buffer_cell $sram_buffer -load_pins $loads -buffer_name sram_clock$column -net_name sram_clock$column
}
estimate_parasitics -placement

# Move each pair's buffer by what it missed, once
# The buffer and the long wire to the pins on the macro's edge add a delay
# that is known only now.
foreach column $columns {
  set miss [expr {$sram_lead - [pair_lead $column]}]
  set pair_net [get_nets -of_objects [get_pins "u_column$column.u_pair.u_sram_a/clk"]]
  set buffer [get_cells -of_objects [lindex [get_pins -of_objects $pair_net -filter "direction == output"] 0]]
  set input [$block findITerm [get_full_name $buffer]/A]
  set feed [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]
  lassign [location [get_pins [get_full_name $buffer]/A]] x y
  set target [expr {[arrival [lindex [get_pins -of_objects [get_nets $feed] -filter "direction == output"] 0]] - $miss}]
  set net [$block findNet [nearest_net $target $x $y]]
  $input disconnect
  $input connect $net
}
estimate_parasitics -placement

# Report each pair's lead over its registers
foreach column $columns {
  set pair [mean_arrival [get_pins "u_column$column.u_pair.u_sram_*/clk"]]
  puts [format "cts: column %d SRAM pair %.1f ps, arbiter %.1f ps, write %.1f ps, lead %.1f ps" $column $pair \
    [mean_arrival [get_pins "u_column$column.sram_*/CLK"]] [mean_arrival [get_pins "u_column$column.write_data*/CLK"]] \
    [pair_lead $column]]
}

# Stitch the scan chains again by clock leaf
source flow/scan.tcl
set scan_chains {
  {core u_core_clock_mux.u_cell scan_in[0] scan_out[0]}
  {time u_time_clock_mux.u_cell scan_in[1] scan_out[1]}
}
scan_restitch $block $scan_chains 12.0

# Report the trees
report_cts
report_clock_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
detailed_placement
check_placement -verbose
write_def $build/4_1_cts.def
puts "cts: wrote $build/4_1_cts.def"

# Count the port budgets from the tree
# The boundary delays hang on the mean clock arrival, which is known only now.
# Reading the constraints again also restores the derates.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: constraints read again with the tree built"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair setup, then hold
set setup_margin 0.0
set hold_margin 3.0
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
keep_enable_fork
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
release_enable_fork
detailed_placement
check_placement -verbose

# Report the repaired top
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_def $build/4_2_repaired.def
puts "cts: wrote $build/4_2_repaired.def"
