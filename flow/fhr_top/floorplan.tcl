# fhr_top floorplan

source flow/fhr_top/setup.tcl

# Read the netlist and the main mode
read_verilog $build/synth/synth.v
link_design fhr_top
read_sdc constraints/fhr_top/$mode$::env(GRADE_SUFFIX).sdc
source $platform/setRC.tcl

# Find the partitions and the ring SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fhr_port" && [regexp {u_port(\d+)$} $name -> port]} {
    dict set partitions $port $inst
  } elseif {$master eq "fakeram7_256x256" && [regexp {u_column(\d+)\D*u_sram_([ab])$} $name -> column half]} {
    dict set srams $column $half $inst
  }
}
set port_count [dict size $partitions]
set pairs 0
dict for {column pair} $srams {
  if {[dict size $pair] == 2} {
    incr pairs
  }
}
if {$port_count != 8 || $pairs != 8} {
  error "floorplan: expected 8 partitions and 8 SRAM pairs, found $port_count partitions and $pairs pairs"
}
puts "floorplan: 8 partitions, 16 ring SRAMs"

# Macro sizes
set port_master [[dict get $partitions 0] getMaster]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set sram_master [[dict get $srams 0 a] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
puts [format "floorplan: partition %.3f x %.3f um, SRAM %.3f x %.3f um" $port_width $port_height $sram_width $sram_height]

# Grid for macro origins
# Origins on multiples of 0.432 um in x and 2.16 um in y keep the macros'
# pins on the M4 and M5 tracks and their edges on the rows.
set x_grid 0.432
set y_grid 2.16
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Channel targets in um
# The SRAM row is about 4 um shorter than the partition row and is centred
# under it, so its end bays are the side band and half of that, which must
# stay within the channel limit.
set channel_limit 12.0
set ring_channel 12.0
set side_band 9.6
set south_band 12.0
set row_gap 11.0
set north_band 3.0
set port_channel_least 4.0

# Column pitch
# Partitions and SRAM pairs share one pitch where the partition is narrow
# enough, otherwise the pairs keep 12 um gaps and the end pairs drift off
# their partitions' centres.
set b_offset [snap_down [expr {$sram_width + $ring_channel}] $x_grid]
set pair_width [expr {$b_offset + $sram_width}]
set pair_pitch_most [snap_down [expr {$pair_width + $channel_limit}] $x_grid]
set port_pitch [snap_up [expr {$port_width + $port_channel_least}] $x_grid]
if {$port_pitch < $pair_pitch_most} {
  set port_pitch $pair_pitch_most
}
set pair_pitch [expr {min($port_pitch, $pair_pitch_most)}]

# Outline
set row_length [expr {($port_count - 1) * $port_pitch + $port_width}]
set die_width [snap_up [expr {$row_length + 2 * $side_band}] $x_grid]
set sram_y [snap_down $south_band $y_grid]
set port_y [snap_up [expr {$sram_y + $sram_height + $row_gap}] $y_grid]
set die_height [snap_up [expr {$port_y + $port_height + $north_band}] 0.27]
puts [format "floorplan: outline %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# Keep the rows a little inside the die
# A rail at the die edge would take its via stacks up to M7 through the M5
# tracks of the edge pins.
set core_margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the partitions along the north edge in port order
set port_x0 [snap_down [expr {($die_width - $row_length) / 2}] $x_grid]
dict for {port inst} $partitions {
  set x [expr {$port_x0 + $port * $port_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $port_y] -orientation R0
}

# Place each SRAM pair under its partition
# A is mirrored so that its pins face B's across the ring channel.
set die_centre [expr {$die_width / 2}]
dict for {column pair} $srams {
  set pair_centre [expr {$die_centre + ($column - ($port_count - 1) / 2.0) * $pair_pitch}]
  set a_x [snap_down [expr {$pair_centre - $pair_width / 2}] $x_grid]
  set b_x [expr {$a_x + $b_offset}]
  place_macro -macro_name [[dict get $pair a] getName] -location [list $a_x $sram_y] -orientation MY
  place_macro -macro_name [[dict get $pair b] getName] -location [list $b_x $sram_y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Measure the top channels
proc box_um {inst} {
  global dbu
  set box [$inst getBBox]
  lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / double($dbu)} }
}
set channels {}
for {set port 1} {$port < $port_count} {incr port} {
  lassign [box_um [dict get $partitions [expr {$port - 1}]]] - - west_edge
  lassign [box_um [dict get $partitions $port]] east_edge
  lappend channels "partition [expr {$port - 1}] to $port" [expr {$east_edge - $west_edge}]
}
set sram_top 0.0
set sram_bottom $die_height
dict for {column pair} $srams {
  lassign [box_um [dict get $pair a]] - a_bottom a_east a_top
  lassign [box_um [dict get $pair b]] b_west - b_east
  lappend channels "ring channel $column" [expr {$b_west - $a_east}]
  if {$column > 0} {
    lappend channels "pair gap [expr {$column - 1}] to $column" [expr {[lindex [box_um [dict get $pair a]] 0] - $previous_east}]
  }
  set previous_east $b_east
  set sram_top [expr {max($sram_top, $a_top)}]
  set sram_bottom [expr {min($sram_bottom, $a_bottom)}]
}
set port_bottom $die_height
set port_top 0.0
foreach inst [dict values $partitions] {
  lassign [box_um $inst] - bottom - top
  set port_bottom [expr {min($port_bottom, $bottom)}]
  set port_top [expr {max($port_top, $top)}]
}
lappend channels "row gap" [expr {$port_bottom - $sram_top}]
lappend channels "north band" [expr {$die_height - $port_top}]
lappend channels "south band" [expr {$sram_bottom}]
lappend channels "SRAM row west end" [lindex [box_um [dict get $srams 0 a]] 0]
lappend channels "SRAM row east end" [expr {$die_width - [lindex [box_um [dict get $srams 7 b]] 2]}]

set row_west [lindex [box_um [dict get $srams 0 a]] 0]
set row_east [lindex [box_um [dict get $srams 7 b]] 2]
set port_offsets {}
dict for {port inst} $partitions {
  lassign [box_um $inst] west - east
  lassign [box_um [dict get $srams $port a]] pair_west
  lassign [box_um [dict get $srams $port b]] - - pair_east
  lappend port_offsets [format %.2f [expr {($pair_west + $pair_east - $west - $east) / 2}]]
}
puts [format "floorplan: SRAM row %.2f um long, pair offsets from partition centres %s um" [expr {$row_east - $row_west}] $port_offsets]

set wide 0
foreach {channel width} $channels {
  set verdict [expr {$width <= $channel_limit + 1e-6 ? "ok" : "too wide"}]
  puts [format "floorplan: %-22s %6.3f um  %s" $channel $width $verdict]
  if {$verdict ne "ok"} {
    incr wide
  }
}
if {$wide} {
  error "floorplan: $wide top channels exceed $channel_limit um"
}

# Remove the rows beside the partitions
# Row pieces in the channels between partitions are too short to meet the M7
# straps, and the top keeps no logic there. The north band keeps its rows for
# the egress port buffers.
set band_bottom [expr {round($port_y * $dbu)}]
set band_top [expr {round(($port_y + $port_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
    odb::dbRow_destroy $row
  }
}

# Keep the placer out of the row gap under each partition's ring pins
# The read buses rise there from the ring channel to the partition, and logic
# placed in their way overflowed the gap in global and detailed routing. The
# blockages are soft, so legalization may still use them.
set ring_half_span 28.0
dict for {port inst} $partitions {
  lassign [box_um $inst] west bottom east
  set centre [expr {($west + $east) / 2}]
  set blockage [odb::dbBlockage_create $block [expr {round(($centre - $ring_half_span) * $dbu)}] \
    [expr {round($sram_top * $dbu)}] [expr {round(($centre + $ring_half_span) * $dbu)}] [expr {round($bottom * $dbu)}]]
  $blockage setSoft
}

# Keep rows in the north band only over the egress pins
# Only the egress port buffers belong there. Elsewhere the band would draw
# column registers into long detours over the partitions.
set open_half_span 20.0
set north_bottom [expr {round(($port_y + $port_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $north_bottom} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set y [$box yMin]
  set row_name [$row getName]
  odb::dbRow_destroy $row
  foreach port [lsort -integer [dict keys $partitions]] {
    lassign [box_um [dict get $partitions $port]] west - east
    set centre [expr {($west + $east) / 2}]
    set x [expr {int(round(($centre - $open_half_span) * $dbu / $site_width)) * $site_width}]
    set sites [expr {int(round(2 * $open_half_span * $dbu / $site_width))}]
    odb::dbRow_create $block ${row_name}_$port $site $x $y $orient HORIZONTAL $sites $site_width
  }
}

# Cut rows at the macros and insert taps
# The partitions' tap, so that the merged layout holds one tap cell, which
# the well check of the whole layout knows from the top's own rows.
set halo 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source flow/fhr_top/pins.tcl
source flow/fhr_top/pdn.tcl

write_def $build/2_floorplan.def
puts "floorplan: wrote $build/2_floorplan.def"
