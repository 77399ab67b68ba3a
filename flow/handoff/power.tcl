# Workload power of fhr_top

set_thread_count $::env(THREADS)
set sdc_file constraints/fhr_top/func25$::env(GRADE_SUFFIX).sdc
set saif_file $::env(SAIF)
set saif_scope $::env(SAIF_SCOPE)
set report_file $::env(POWER_REPORT)
set annotation_limit [expr {$::env(MIN_SHARE) / 100.0}]

# Check the inputs
foreach input [list $::env(TOP_NETLIST) $::env(PORT_NETLIST) $::env(TOP_SPEF) $::env(PORT_SPEF) $sdc_file $saif_file] {
  if {![file readable $input]} {
    error "power: cannot read $input"
  }
}

# Read the typical corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib

# Link the top over the partition's netlist
# The partition is read as its netlist, not as its timing view, because the
# view has no cells to carry the partition's activity.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PORT_NETLIST)
link_design -hier fhr_top
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] && [get_property $cell ref_name] eq "fhr_port"} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort -dictionary $copies]
if {[llength $copies] != 8} {
  error "power: expected 8 copies of fhr_port, found [llength $copies] ($copies)"
}
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"]
puts "power: fhr_top with [llength $copies] copies of fhr_port and [llength $srams] SRAMs"

# Read the extracted wires, the partition's once for each copy
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PORT_SPEF)
}

# Read the func25 constraints with the trees built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the workload activity
read_saif -scope $saif_scope $saif_file

# Count the pins that the SAIF annotates
with_output_to_variable annotation {report_activity_annotation}
set annotated 0
set pin_count 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pin_count $count
    if {$source eq "saif"} {
      set annotated $count
    }
  }
}
if {$pin_count == 0} {
  error "power: no pin count in the activity annotation report:\n$annotation"
}
set share [expr {double($annotated) / $pin_count}]
puts [format "power: %d of %d pins annotated from %s under %s (%.2f%%)" \
  $annotated $pin_count [file tail $saif_file] $saif_scope [expr {100.0 * $share}]]
if {$share < $annotation_limit} {
  puts [format "power: FAIL annotation %.2f%% is below %.0f%%, so the SAIF does not match the netlists" \
    [expr {100.0 * $share}] [expr {100.0 * $annotation_limit}]]
  puts $annotation
  exit 1
}

# Report the power by group
with_output_to_variable groups {report_power -digits 4}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $groups -> internal switching leakage total]} {
  error "power: no total in the power report:\n$groups"
}

# Sum the power of every leaf cell by owner
# A partition is listed as its leaf cells, so each cell is counted once.
set cell_report [file rootname $report_file]_cells.txt
report_power -instances [get_cells *] -digits 4 > $cell_report
foreach owner [concat $copies top srams] {
  set owner_power($owner) 0.0
}
set sram_names {}
foreach sram $srams {
  dict set sram_names [string map {\\ {}} [get_full_name $sram]] 1
}
set cell_count 0
set channel [open $cell_report]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([-+0-9.eE]+)\s+(\S+)\s*$} $line -> - - - power name]} {
    continue
  }
  if {![string is double -strict $power]} {
    continue
  }
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_port[0-9]+)/} $name -> copy] && [info exists owner_power($copy)]} {
    set owner $copy
  } elseif {[dict exists $sram_names $name]} {
    set owner srams
  } else {
    set owner top
  }
  set owner_power($owner) [expr {$owner_power($owner) + $power}]
  incr cell_count
}
close $channel
set cell_sum 0.0
foreach owner [array names owner_power] {
  set cell_sum [expr {$cell_sum + $owner_power($owner)}]
}
if {abs($cell_sum - $total) > 0.005 * $total} {
  error [format "power: the cells add up to %.4f mW, the design to %.4f mW" [expr {1e3 * $cell_sum}] [expr {1e3 * $total}]]
}

# Write the summary
set summary {}
lappend summary [format "power: fhr_top total %.3f mW (internal %.3f, switching %.3f, leakage %.4f mW), typical corner, func25" \
  [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
lappend summary [format "power: fhr_top own cells %.3f mW" [expr {1e3 * $owner_power(top)}]]
lappend summary [format "power: SRAMs %.4f mW in %d macros" [expr {1e3 * $owner_power(srams)}] [llength $srams]]
foreach copy $copies {
  lappend summary [format "power: %s %.3f mW" $copy [expr {1e3 * $owner_power($copy)}]]
}
lappend summary [format "power: annotated %d of %d pins (%.2f%%), %d cells summed" \
  $annotated $pin_count [expr {100.0 * $share}] $cell_count]
set channel [open $report_file w]
puts $channel [join $summary "\n"]
puts $channel "\nActivity from $saif_file, scope $saif_scope\n"
puts $channel $annotation
puts $channel $groups
close $channel
puts [join $summary "\n"]
puts "power: wrote $report_file and $cell_report"
