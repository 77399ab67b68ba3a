[tasks]
drop_cycle
drop_first_beat
any_stream

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top fhr_gate --top fhr_gate_mutant fhr_gate.sv fhr_gate_mutant.sv
~any_stream: read_verilog -formal -sv fhr_gate_miter.sv
any_stream: read_verilog -formal -sv -DANY_STREAM fhr_gate_miter.sv
prep -top fhr_gate_miter

[files]
fhr_gate.sv rtl/fhr_gate.sv
fhr_gate_miter.sv fhr_gate_miter.sv
drop_cycle: fhr_gate_mutant.sv src/gate_drop_cycle.sv
any_stream: fhr_gate_mutant.sv src/gate_drop_cycle.sv
drop_first_beat: fhr_gate_mutant.sv src/gate_drop_first_beat.sv
