# fhr_top of release 1.1 with the partition of the RATE_SELECT ECO

include = "signoff/fhr_top.common.toml"
design = "build/rate_keep/src/designs/fhr_top.json"

# The top's own layout is release 1.1's, copied as the ECO's. Its synthesis
# from the patched design reads the partition as a black box.
[files]
synth = "build/rate_keep/fhr_top/synth/synth.v"
def = "build/rate_keep/fhr_top/6_final.def"
gds = "build/rate_keep/fhr_top/6_final.gds"

# The partition's views are written from the ECO's layout.
[[macro]]
name = "fhr_port"
lef = "build/rate_keep/fhr_top/views/fhr_port.lef"
gds = "build/rate_keep/fhr_port/6_final.gds"
lib = { slow = "build/rate_keep/fhr_top/views/fhr_port_slow.lib", typical = "build/rate_keep/fhr_top/views/fhr_port_typical.lib", fast = "build/rate_keep/fhr_top/views/fhr_port_fast.lib" }
report = "build/signoff/fhr_port_rate_keep/report.json"

# The start is release 1.1's final top layout, written as a database by
# flow/fhr_top/release_db.tcl, since the sign-off command refuses a start
# with the same content as the final layout.
[frozen]
start = "build/rate_keep/fhr_top/release.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO changes only the partition, so the top keeps every cell, connection, tree, pin and edge of release 1.1"

# Planned size of the change: none at the top
[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 0
