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
# The new cone has 35 cells; the old cone loses the 4 cells that fed only
# RATE_SELECT. Refill and removed fill stay under 500 each, within 5 um.
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
