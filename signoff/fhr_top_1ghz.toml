# fhr_top at the 1 GHz grade

include = ["signoff/fhr_top_1ghz.limits.toml", "signoff/fhr_top.common.toml"]
design = "designs/fhr_top_1ghz.json"

[[mode]]
name = "func25"
sdc = ["constraints/fhr_top/func25_1ghz.sdc"]

[[mode]]
name = "func10"
sdc = ["constraints/fhr_top/func10_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhr_top/shift_1ghz.sdc"]

[files]
synth = "build/fhr_top/synth/synth.v"
def = "build/fhr_top/6_final.def"
gds = "build/fhr_top/6_final.gds"

# The partition's views are written by the top's flow from its layout.
[[macro]]
name = "fhr_port"
lef = "build/fhr_top/views/fhr_port.lef"
gds = "build/fhr_port/6_final.gds"
lib = { slow = "build/fhr_top/views/fhr_port_slow.lib", typical = "build/fhr_top/views/fhr_port_typical.lib", fast = "build/fhr_top/views/fhr_port_fast.lib" }
report = "build/signoff/fhr_port_1ghz/report.json"
