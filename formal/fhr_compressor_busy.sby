[tasks]
stream core core_stream scheduler packer
empty core core_empty scheduler packer
miter compressor
stream_unlocked core core_stream planted_scheduler packer
empty_packer core core_empty scheduler planted_packer
miter_anywhere compressor

[options]
mode prove

[engines]
abc pdr

[script]
core_stream: read_slang -D FHR_HEAD_STREAM -G RE_PER_CYCLE=@RE_PER_CYCLE@ --top fhr_port_core --blackboxed-module fhr_port_regs --blackboxed-module fhr_section_tracker --blackboxed-module fhr_header_builder --blackboxed-module fhr_compressor --blackboxed-module fhr_packer fhr_pkg.sv fhr_cells.sv fhr_clock_gate.sv fhr_port_regs.sv fhr_section_tracker.sv fhr_scheduler.sv fhr_read_buffer.sv fhr_section_reader.sv fhr_header_builder.sv fhr_compressor.sv fhr_packer.sv fhr_port_core.sv fhr_compressor_busy_checks.sv
core_empty: read_slang -D FHR_COMPRESSOR_EMPTY -G RE_PER_CYCLE=@RE_PER_CYCLE@ --top fhr_port_core --blackboxed-module fhr_port_regs --blackboxed-module fhr_section_tracker --blackboxed-module fhr_scheduler --blackboxed-module fhr_read_buffer fhr_pkg.sv fhr_cells.sv fhr_clock_gate.sv fhr_port_regs.sv fhr_section_tracker.sv fhr_scheduler.sv fhr_read_buffer.sv fhr_section_reader.sv fhr_header_builder.sv fhr_compressor.sv fhr_packer.sv fhr_port_core.sv fhr_compressor_busy_checks.sv
core: prep -top fhr_port_core
core: cutpoint -blackbox
miter: read_slang -G RE_PER_CYCLE=@RE_PER_CYCLE@ --top fhr_compressor_busy_miter fhr_cells.sv fhr_clock_gate.sv fhr_compressor.sv fhr_compressor_mutant.sv fhr_compressor_busy_checks.sv fhr_compressor_busy_miter.sv
miter_anywhere: read_slang -D FHR_BUSY_ANYWHERE -G RE_PER_CYCLE=@RE_PER_CYCLE@ --top fhr_compressor_busy_miter fhr_cells.sv fhr_clock_gate.sv fhr_compressor.sv fhr_compressor_mutant.sv fhr_compressor_busy_checks.sv fhr_compressor_busy_miter.sv
compressor: prep -top fhr_compressor_busy_miter

[files]
fhr_pkg.sv rtl/fhr_pkg.sv
fhr_cells.sv rtl/fhr_cells.sv
fhr_clock_gate.sv rtl/fhr_clock_gate.sv
fhr_port_regs.sv core/fhr_port_regs.sv
fhr_section_tracker.sv core/fhr_section_tracker.sv
fhr_read_buffer.sv core/fhr_read_buffer.sv
fhr_section_reader.sv core/fhr_section_reader.sv
fhr_header_builder.sv core/fhr_header_builder.sv
fhr_compressor.sv core/fhr_compressor.sv
fhr_port_core.sv core/fhr_port_core.sv
fhr_compressor_busy_checks.sv fhr_compressor_busy_checks.sv
fhr_compressor_busy_miter.sv fhr_compressor_busy_miter.sv
scheduler: fhr_scheduler.sv core/fhr_scheduler.sv
planted_scheduler: fhr_scheduler.sv planted/fhr_scheduler.sv
packer: fhr_packer.sv core/fhr_packer.sv
planted_packer: fhr_packer.sv planted/fhr_packer.sv
compressor: fhr_compressor_mutant.sv src/compressor_busy.sv
