# Failing setup paths of a routed layout in one mode at the slow corner, by class
#
# LEVEL=port reads the partition's layout alone, LEVEL=top the top's layout
# over the partition's timing views, and LEVEL=flat the top with every copy of
# the partition's netlist, as flat_timing.tcl loads them. SDC_FILE gives the
# mode and grade. Each failing endpoint is counted once, with its worst path,
# in one class:
#   inside       register to register inside one level, whose budget is the
#                whole period
#   from pin     from an input of the level, held to its input budget
#   to pin       to an output of the level, held to its output budget
#   across       (flat and top) through a partition's pins
# Within a class the paths are grouped by start and end with the bit indices
# taken out, so that one RTL structure is one row. REPORT_DIR receives the
# full report of the worst paths of each class.

set level $::env(LEVEL)
set mode $::env(MODE)
set sdc_file $::env(SDC_FILE)
set report_dir $::env(REPORT_DIR)
set corner slow
file mkdir $report_dir

if {$level eq "flat"} {
  set flat_load_only 1
  set ::env(CORNER) $corner
  source [file join [file dirname [info script]] flat_timing.tcl]
} elseif {$level eq "port"} {
  source [file join [file dirname [info script]] .. fhr_port settings.tcl]
  set_thread_count $::env(THREADS)
  foreach input [list $::env(PORT_DEF) $::env(PORT_SPEF) $sdc_file] {
    if {![file readable $input]} {
      error "grade: cannot read $input"
    }
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_def $::env(PORT_DEF)
  read_spef $::env(PORT_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set copies {}
} elseif {$level eq "top"} {
  set_thread_count $::env(THREADS)
  set ::env(TOP_MODE) $mode
  foreach input [list $::env(TOP_DEF) $::env(TOP_SPEF) $::env(PORT_VIEWS)/fhr_port_slow.lib $sdc_file] {
    if {![file readable $input]} {
      error "grade: cannot read $input"
    }
  }
  source flow/fhr_top/setup.tcl
  read_def $::env(TOP_DEF)
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set copies {}
  foreach cell [get_cells u_port*] {
    lappend copies [get_full_name $cell]
  }
} else {
  error "grade: unknown level $level"
}

set period [get_property [get_clocks core_clk] period]
puts [format "grade: %s %s %s, core_clk period %.1f ps, constraints %s" $level $mode $corner $period $sdc_file]

# The partition copy that an object belongs to, or "" for the top's own
proc copy_of {name} {
  global copies
  foreach copy $copies {
    if {[string match "$copy/*" $name]} {
      return $copy
    }
  }
  return ""
}

# A name with its copy, bit indices and generated suffixes taken out
proc pattern_of {name} {
  set copy [copy_of $name]
  if {$copy ne ""} {
    set name "u_port*[string range $name [string length $copy] end]"
  }
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {\\\[[0-9]+\\\]} $name {[*]} name
  regsub -all {_[0-9]+_} $name {_N_} name
  return $name
}

# Class of a path
proc class_of {path} {
  global level copies
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[llength [get_ports -quiet $start_name]]} {
    return "from pin"
  }
  if {[llength [get_ports -quiet $end_name]]} {
    return "to pin"
  }
  if {$level eq "top"} {
    foreach name [list $start_name $end_name] {
      if {[copy_of $name] ne ""} {
        return "across"
      }
    }
    return "inside"
  }
  if {$level eq "flat" && [copy_of $start_name] ne [copy_of $end_name]} {
    return "across"
  }
  return "inside"
}

set paths [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0.0 \
  -sort_by_slack]
puts [format "grade: %d failing endpoints, WNS %.1f ps" [llength $paths] [worst_slack -max]]

set classes [dict create]
set rows [dict create]
set worst_paths [dict create]
foreach path $paths {
  set class [class_of $path]
  set slack [get_property $path slack]
  set group [$path path_group_name]
  dict lappend worst_paths $class $path
  set key [list $class $group [pattern_of [get_full_name [get_property $path startpoint]]] \
             [pattern_of [get_full_name [get_property $path endpoint]]]]
  if {![dict exists $rows $key]} {
    dict set rows $key [list $slack 0 0.0]
  }
  lassign [dict get $rows $key] worst count total
  dict set rows $key [list [expr {min($worst, $slack)}] [incr count] [expr {$total + $slack}]]
  if {![dict exists $classes $class]} {
    dict set classes $class [list $slack 0 0.0]
  }
  lassign [dict get $classes $class] worst count total
  dict set classes $class [list [expr {min($worst, $slack)}] [incr count] [expr {$total + $slack}]]
}

foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] worst count total
  puts [format "grade: class %-9s %6d endpoints  WNS %8.1f ps  TNS %10.1f ps" $class $count $worst $total]
}

# One row a structure, worst first
set sorted {}
dict for {key value} $rows {
  lappend sorted [concat $key $value]
}
foreach row [lsort -real -index 4 $sorted] {
  lassign $row class group start end worst count total
  puts [format "grade: row %-9s %-16s %8.1f ps %6d  %s -> %s" $class $group $worst $count $start $end]
}

# Full reports of the worst paths of each class
dict for {class list} $worst_paths {
  set file $report_dir/${level}_${mode}_[string map {" " _} $class].rpt
  set out [open $file w]
  close $out
  foreach path [lrange $list 0 4] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_object [get_pins -quiet $start]
    if {![llength $start_object]} {
      set start_object [get_ports $start]
    }
    set end_object [get_pins -quiet $end]
    if {![llength $end_object]} {
      set end_object [get_ports $end]
    }
    with_output_to_variable text {
      report_checks -path_delay max -from $start_object -to $end_object -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1
    }
    set out [open $file a]
    puts $out $text
    close $out
  }
}
# Worst path of each boundary group of the partition, failing or not
if {$level eq "port"} {
  foreach group {ring_rd_data* ring_wr_* cfg_* core_time*} {
    set path [lindex [find_timing_paths -from [get_ports $group] -path_delay max -sort_by_slack] 0]
    puts [format "grade: boundary from %-14s %8.1f ps  %s" $group [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach group {ring_rd_addr* ring_rd_valid ring_free_* cfg_r* port_active} {
    set path [lindex [find_timing_paths -to [get_ports $group] -path_delay max -sort_by_slack] 0]
    puts [format "grade: boundary to %-14s %8.1f ps  %s" $group [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}
puts "grade: reports in $report_dir"
