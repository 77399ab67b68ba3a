# fhr_port, the port partition, at the 1 GHz grade

include = ["signoff/fhr_port_1ghz.limits.toml", "signoff/fhr_port.common.toml"]
design = "designs/fhr_port_1ghz.json"

# Every port at 25G
[[mode]]
name = "func25"
sdc = ["constraints/fhr_port/func25_1ghz.sdc"]

# Every port at 10G
[[mode]]
name = "func10"
sdc = ["constraints/fhr_port/func10_1ghz.sdc"]

# Scan shift on scan_clk
[[mode]]
name = "shift"
sdc = ["constraints/fhr_port/shift_1ghz.sdc"]

[files]
synth = "build/fhr_port/synth/synth.v"
def = "build/fhr_port/6_final.def"
gds = "build/fhr_port/6_final.gds"
