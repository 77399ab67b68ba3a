# fhr_port, the port partition, at 850 MHz

# The layout is built at the 1 GHz grade and signed off at both grades.
include = ["signoff/fhr_port.limits.toml", "signoff/fhr_port.common.toml"]
design = "designs/fhr_port.json"

# Every port at 25G
[[mode]]
name = "func25"
sdc = ["constraints/fhr_port/func25.sdc"]

# Every port at 10G
[[mode]]
name = "func10"
sdc = ["constraints/fhr_port/func10.sdc"]

# Scan shift on scan_clk
[[mode]]
name = "shift"
sdc = ["constraints/fhr_port/shift.sdc"]

[files]
synth = "build/fhr_port/synth/synth.v"
def = "build/fhr_port/6_final.def"
gds = "build/fhr_port/6_final.gds"
