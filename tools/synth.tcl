# Synthesis of one level

# Parse the options
array set option {
  -top ""
  -design ""
  -sdc ""
  -out ""
  -threads 8
  -leak_price ""
}
set parameters {}
set blackboxes {}
set macro_libs {}
foreach {name value} $argv {
  switch -- $name {
    -parameter { lappend parameters $value }
    -blackbox { lappend blackboxes $value }
    -macro_lib { lappend macro_libs $value }
    default {
      if {![info exists option($name)]} {
        error "synth.tcl: unknown option $name"
      }
      set option($name) $value
    }
  }
}
foreach name {-design -sdc -out} {
  if {$option($name) eq ""} {
    error "synth.tcl: $name is required"
  }
}

# Read a JSON document into Tcl values: objects become dicts, arrays lists
proc json_skip {text position} {
  while {[string is space [string index $text $position]] && $position < [string length $text]} {
    incr position
  }
  return $position
}

proc json_parse {text position} {
  set position [json_skip $text $position]
  set first [string index $text $position]
  switch -- $first {
    "\{" {
      set result [dict create]
      set position [json_skip $text [expr {$position + 1}]]
      if {[string index $text $position] eq "\}"} {
        return [list $result [expr {$position + 1}]]
      }
      while 1 {
        lassign [json_parse $text $position] key position
        set position [json_skip $text $position]
        lassign [json_parse $text [expr {$position + 1}]] value position
        dict set result $key $value
        set position [json_skip $text $position]
        set separator [string index $text $position]
        incr position
        if {$separator eq "\}"} {
          return [list $result $position]
        }
      }
    }
    "\[" {
      set result {}
      set position [json_skip $text [expr {$position + 1}]]
      if {[string index $text $position] eq "\]"} {
        return [list $result [expr {$position + 1}]]
      }
      while 1 {
        lassign [json_parse $text $position] value position
        lappend result $value
        set position [json_skip $text $position]
        set separator [string index $text $position]
        incr position
        if {$separator eq "\]"} {
          return [list $result $position]
        }
      }
    }
    "\"" {
      if {![regexp -start $position -indices {"((?:[^"\\]|\\.)*)"} $text match inner]} {
        error "json: open string at $position"
      }
      set value [subst -nocommands -novariables [string range $text {*}$inner]]
      return [list $value [expr {[lindex $match 1] + 1}]]
    }
    default {
      regexp -start $position -indices {[^,\]\}\s]+} $text match
      set word [string range $text {*}$match]
      if {$word eq "null"} {
        set word ""
      }
      return [list $word [expr {[lindex $match 1] + 1}]]
    }
  }
}

# Load the design description
set channel [open $option(-design)]
set design [lindex [json_parse [read $channel] 0] 0]
close $channel
set top $option(-top)
if {$top eq ""} {
  set top [dict get $design top]
}
set sources [dict get $design files]
set include_dirs {}
if {[dict exists $design inc]} {
  set include_dirs [dict get $design inc]
}
puts "synth: $top from [llength $sources] files of $option(-design)"

set_thread_count $option(-threads)

# Read the slow-corner libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$cell_libs
foreach macro_lib $macro_libs {
  read_liberty $macro_lib
}

# Bar cells that layout or scan cannot use
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Keep every register of the text
# Constant or duplicate registers that synthesis would drop leave the RTL
# check of sign-off without a partner for them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the sources
set read_options [list -top $top]
foreach folder $include_dirs {
  lappend read_options -include $folder
}
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources
link_design $top

# Read the constraints of the main mode
read_sdc -read_dir /opt/signoff $option(-sdc)

# Build the netlist with stages for the equivalence check
file mkdir $option(-out)
file delete -force $option(-out)/stages
if {$option(-leak_price) ne ""} {
  set_layout_estimate -figures [list leak_price $option(-leak_price)]
}
synthesize -stages $option(-out)/stages

# Write the netlist and reports
write_netlist $option(-out)/synth.v
report_results > $option(-out)/synth_results.txt
report_cell_usage > $option(-out)/synth_cells.txt
report_design_area > $option(-out)/synth_area.txt
report_checks -path_count 20 > $option(-out)/synth_paths.txt
report_wns > $option(-out)/synth_wns.txt
report_tns >> $option(-out)/synth_wns.txt
puts "synth: wrote $option(-out)/synth.v"
