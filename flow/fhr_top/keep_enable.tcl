# Response gate enable

# The response gate's enable and the response registers share the nets from
# resp_tready to their fork. A hold repair that fails at the registers pads
# the first net it finds, which is the shared one, so the padding lands in
# front of the enable, whose setup budget is the tightest of the top. Each
# hold repair marks the shared nets and their drivers don't-touch first, so
# that padding goes on each register's own branch, and clears the marks after.

proc enable_shared_objects {} {
  set port [get_ports resp_tready]
  set enable [get_pins u_config.u_resp_gate.u_cell/ENA]
  set reached [dict create]
  foreach pin [get_fanout -from $port -flat] {
    dict set reached [get_full_name $pin] 1
  }
  set enable_cone [dict create]
  foreach pin [get_fanin -to $enable -flat] {
    set name [get_full_name $pin]
    if {[dict exists $reached $name]} {
      dict set enable_cone $name 1
    }
  }
  if {![dict size $enable_cone]} {
    error "keep_enable: resp_tready does not reach [get_full_name $enable]"
  }

  # Pins on the way to the enable that also lead to another endpoint
  set shared [dict create]
  foreach endpoint [get_fanout -from $port -flat -endpoints_only] {
    if {[get_full_name $endpoint] eq [get_full_name $enable]} {
      continue
    }
    foreach pin [get_fanin -to $endpoint -flat] {
      set name [get_full_name $pin]
      if {[dict exists $enable_cone $name]} {
        dict set shared $name 1
      }
    }
  }

  # Their nets, and the cells that drive them
  set nets [dict create]
  set cells [dict create]
  foreach name [dict keys $shared] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set net [get_nets -quiet -of_objects [get_ports $name]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      if {[get_property $pin direction] eq "output"} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    if {[llength $net]} {
      dict set nets [get_full_name $net] 1
    }
  }
  if {![dict size $nets]} {
    error "keep_enable: no net shared between the enable and the response registers"
  }
  return [list [dict keys $nets] [dict keys $cells]]
}

proc keep_enable_fork {} {
  global enable_kept
  set enable_kept [enable_shared_objects]
  lassign $enable_kept nets cells
  set_dont_touch [get_nets $nets]
  if {[llength $cells]} {
    set_dont_touch [get_cells $cells]
  }
  puts "keep_enable: [llength $nets] nets and [llength $cells] cells kept out of the repair: [lsort $nets] [lsort $cells]"
}

proc release_enable_fork {} {
  global enable_kept
  lassign $enable_kept nets cells
  unset_dont_touch [get_nets $nets]
  if {[llength $cells]} {
    unset_dont_touch [get_cells $cells]
  }
}
