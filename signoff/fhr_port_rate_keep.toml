# fhr_port with RATE_SELECT kept through a reset of one domain

include = "signoff/fhr_port.common.toml"
design = "build/rate_keep/src/designs/fhr_port.json"

[files]
synth = "build/rate_keep/fhr_port/synth/synth.v"
def = "build/rate_keep/fhr_port/6_final.def"
gds = "build/rate_keep/fhr_port/6_final.gds"

# The ECO leaves every cell of release 1.1 in place. The old cone cells that
# no longer drive anything are the only start cells removed.
[frozen]
start = "build/fhr_port/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_46010_", "_46009_", "_46008_", "rebuffer1502"]
reason = "_46010_, _46009_, _46008_ and rebuffer1502 formed the old clear and load logic of RATE_SELECT and drive nothing once the register takes the new cone"

# Planned size of the change
# The patched netlist's cone of RATE_SELECT has 35 cells, and 4 cells of the
# release fed only the old one. No start cell is resized or moved. 58 nets
# are new, removed or change their pins: 35 cone outputs, the 4 nets of the
# removed cells, the 14 register outputs that the cone reads and 5 inputs of
# the removed cells. The router may rework a few neighbours of the new cells
# (6 in run 30), so the bound on rerouted nets is 70.
[[goal]]
figure = "cells_added"
max = 35
[[goal]]
figure = "cells_removed"
max = 4
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 70
