# fhr_port, the port partition

include = "signoff/fhr_port.common.toml"
design = "designs/fhr_port.json"

[files]
synth = "build/fhr_port/synth/synth.v"
def = "build/fhr_port/6_final.def"
gds = "build/fhr_port/6_final.gds"
