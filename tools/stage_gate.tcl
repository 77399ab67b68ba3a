# Placed-stage gate

# Load the placed partition in one mode
set mode $::env(MODE)
source flow/fhr_port/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)

# Read the constraints and keep what they print
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_text [sta::redirect_string_end]
puts $sdc_text
set failures 0

# Fail on a constraint that matches nothing
foreach line [split $sdc_text "\n"] {
  if {[regexp {not found|matches no|No .* matched} $line]} {
    puts "gate: $mode: constraint matches nothing: $line"
    incr failures
  }
}

# Fail on an unconstrained endpoint
# An endpoint that only an asynchronous input reaches is listed by
# check_setup, because its start has no clock; it passes when a
# set_max_delay bounds every path to it. A port that carries a generated
# clock is the reference of its interface, not an endpoint.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach line [split $setup_text "\n"] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || [string match "Warning:*" $endpoint]} {
    continue
  }
  if {$endpoint in $clock_ports} {
    puts "gate: $mode: $endpoint carries a clock"
    continue
  }
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $endpoint]
  }
  set bounded 0
  # A finite slack, in seconds, shows a bound
  foreach path [find_timing_paths -to $pins -path_delay max -unconstrained] {
    set slack [$path slack]
    if {abs($slack) < 1.0} {
      set bounded 1
    }
  }
  if {$bounded} {
    puts "gate: $mode: $endpoint is bounded by a maximum delay"
  } else {
    puts "gate: $mode: unconstrained endpoint $endpoint"
    incr failures
  }
}

# Fail on a supply pin left open
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts "gate: $mode: $open_supplies supply pins open"
if {$open_supplies > 0} {
  incr failures
}

# Fail on a macro outside the core or unplaced
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isPlaced] || !$inside} {
    puts "gate: $mode: macro [$inst getName] is not placed inside the core"
    incr failures
  }
}

# Report the verdict
puts "gate: $mode: $failures failures"
if {$failures > 0} {
  exit 1
}
