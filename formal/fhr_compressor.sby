[tasks]
shift_top
round_select
busy

[options]
mode prove

[engines]
abc pdr

[script]
read_slang -G RE_PER_CYCLE=@RE_PER_CYCLE@ --top fhr_compressor --top fhr_compressor_mutant fhr_cells.sv fhr_clock_gate.sv fhr_compressor.sv fhr_compressor_mutant.sv
read_verilog -formal -sv fhr_compressor_miter.sv
chparam -set RE_PER_CYCLE @RE_PER_CYCLE@ fhr_compressor_miter
prep -top fhr_compressor_miter

[files]
fhr_cells.sv rtl/fhr_cells.sv
fhr_clock_gate.sv rtl/fhr_clock_gate.sv
fhr_compressor.sv src/fhr_compressor.sv
fhr_compressor_miter.sv fhr_compressor_miter.sv
shift_top: fhr_compressor_mutant.sv src/compressor_shift_top.sv
round_select: fhr_compressor_mutant.sv src/compressor_round_select.sv
busy: fhr_compressor_mutant.sv src/compressor_busy.sv
