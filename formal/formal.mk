# Mutant proofs

FORMAL_DIR := $(BUILD)/formal
FORMAL_GATE_TASKS := drop_cycle drop_first_beat
FORMAL_COMPRESSOR_TASKS := shift_top round_select
FORMAL_RE_PER_CYCLE = $(shell sed -n 's/^ *parameter int RE_PER_CYCLE = \([0-9]*\).*/\1/p' rtl/port/fhr_port.sv | head -1)

# The compressor's clock gates are read as the enables that their latches
# make of them, since the proofs run on one clock.
FORMAL_ENABLES := -e 's/always_ff @(posedge collect_clk) begin/always_ff @(posedge clk) if (collect_enable || test_mode) begin/' \
  -e 's/always_ff @(posedge emit_clk) begin/always_ff @(posedge clk) if (emit_take || test_mode) begin/'

.PHONY: formal formal-gate formal-compressor formal-busy formal-bad formal-busy-bad

formal: formal-gate formal-compressor formal-busy formal-bad formal-busy-bad
	@echo "formal: every mutant proof passed"

$(FORMAL_DIR)/rtl/%.sv: rtl/port/%.sv
	@mkdir -p $(@D)
	cp $< $@

$(FORMAL_DIR)/rtl/fhr_clock_gate.sv: rtl/common/fhr_clock_gate.sv
	@mkdir -p $(@D)
	cp $< $@

$(FORMAL_DIR)/rtl/fhr_cells.sv: tb/fhr_cells.sv
	@mkdir -p $(@D)
	cp $< $@

$(FORMAL_DIR)/rtl/fhr_pkg.sv: rtl/common/fhr_pkg.sv
	@mkdir -p $(@D)
	cp $< $@

# copy the module, apply the mutant and rename it
$(FORMAL_DIR)/src/gate_%.sv: formal/mutants/gate_%.patch rtl/port/fhr_gate.sv
	@mkdir -p $(@D)
	cp rtl/port/fhr_gate.sv $@
	patch -s $@ $<
	sed -i 's/^module fhr_gate (/module fhr_gate_mutant (/' $@

$(FORMAL_DIR)/src/fhr_compressor.sv: rtl/port/fhr_compressor.sv
	@mkdir -p $(@D)
	sed $(FORMAL_ENABLES) $< > $@
	@test $$(grep -c 'if (collect_enable || test_mode)\|if (emit_take || test_mode)' $@) -eq 2

$(FORMAL_DIR)/src/compressor_%.sv: formal/mutants/compressor_%.patch rtl/port/fhr_compressor.sv
	@mkdir -p $(@D)
	cp rtl/port/fhr_compressor.sv $@
	patch -s $@ $<
	sed -i $(FORMAL_ENABLES) -e 's/^module fhr_compressor #(/module fhr_compressor_mutant #(/' $@
	@test $$(grep -c 'if (collect_enable || test_mode)\|if (emit_take || test_mode)' $@) -eq 2

formal-gate: $(FORMAL_DIR)/rtl/fhr_gate.sv $(FORMAL_GATE_TASKS:%=$(FORMAL_DIR)/src/gate_%.sv)
	cp formal/fhr_gate.sby formal/fhr_gate_miter.sv $(FORMAL_DIR)/
	@for task in $(FORMAL_GATE_TASKS); do \
	  echo "formal: gate mutant $$task"; \
	  (cd $(FORMAL_DIR) && sby -f fhr_gate.sby $$task > fhr_gate_$$task.log 2>&1); status=$$?; \
	  grep -h "summary\|DONE" $(FORMAL_DIR)/fhr_gate_$$task.log | tail -3; \
	  [ $$status -eq 0 ] || exit 1; \
	done

formal-compressor: $(FORMAL_DIR)/rtl/fhr_cells.sv $(FORMAL_DIR)/rtl/fhr_clock_gate.sv $(FORMAL_DIR)/src/fhr_compressor.sv \
  $(FORMAL_COMPRESSOR_TASKS:%=$(FORMAL_DIR)/src/compressor_%.sv)
	@echo "formal: compressor with RE_PER_CYCLE $(FORMAL_RE_PER_CYCLE)"
	sed 's/@RE_PER_CYCLE@/$(FORMAL_RE_PER_CYCLE)/g' formal/fhr_compressor.sby > $(FORMAL_DIR)/fhr_compressor.sby
	cp formal/fhr_compressor_miter.sv $(FORMAL_DIR)/
	@for task in $(FORMAL_COMPRESSOR_TASKS); do \
	  echo "formal: compressor mutant $$task"; \
	  (cd $(FORMAL_DIR) && sby -f fhr_compressor.sby $$task > fhr_compressor_$$task.log 2>&1); status=$$?; \
	  grep -h "summary\|DONE" $(FORMAL_DIR)/fhr_compressor_$$task.log | tail -3; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Without the FIFO's stream rules the gate's drop mutant must show a
# difference, and so must the compressor's busy mutant, whose change reaches
# an output of the compressor itself.
formal-bad: $(FORMAL_DIR)/rtl/fhr_gate.sv $(FORMAL_DIR)/src/gate_drop_cycle.sv $(FORMAL_DIR)/rtl/fhr_cells.sv \
  $(FORMAL_DIR)/rtl/fhr_clock_gate.sv $(FORMAL_DIR)/src/fhr_compressor.sv $(FORMAL_DIR)/src/compressor_busy.sv
	cp formal/fhr_gate.sby formal/fhr_gate_miter.sv formal/fhr_compressor_miter.sv $(FORMAL_DIR)/
	sed 's/@RE_PER_CYCLE@/$(FORMAL_RE_PER_CYCLE)/g' formal/fhr_compressor.sby > $(FORMAL_DIR)/fhr_compressor.sby
	@for job in "fhr_gate any_stream" "fhr_compressor busy"; do \
	  set -- $$job; \
	  echo "formal: $$1 task $$2, which must fail"; \
	  (cd $(FORMAL_DIR) && sby -f $$1.sby $$2 > $$1_$$2.log 2>&1); \
	  grep -h "summary\|DONE" $(FORMAL_DIR)/$$1_$$2.log | tail -2; \
	  if ! grep -q "returned FAIL" $(FORMAL_DIR)/$$1_$$2.log; then echo "formal: $$1 task $$2 did not fail"; exit 1; fi; \
	done
	@echo "formal: both planted mutants failed as they must"

# Busy proof of the compressor in the port core
# Task stream proves the read buffer's head rules on the scheduler, read
# buffer and section reader, and task empty proves from those rules that the
# compressor's collect and emit stages are empty wherever the Ethernet
# header load reads busy. Each cuts the other units out of the real port
# core, so that their outputs take any value in every cycle. Task miter then
# proves the busy mutant equal to the compressor where busy is read.
FORMAL_BUSY_TASKS := stream empty miter
FORMAL_CORE_UNITS := fhr_port_regs fhr_section_tracker fhr_scheduler fhr_read_buffer fhr_section_reader \
  fhr_header_builder fhr_compressor fhr_packer fhr_port_core
FORMAL_CORE_ENABLES := $(FORMAL_ENABLES) \
  -e 's/always_ff @(posedge data_clk) begin/always_ff @(posedge clk) if (data_enable || test_mode) begin/' \
  -e 's/always_ff @(posedge descriptor_clk) begin/always_ff @(posedge clk) if (descriptor_enable || test_mode) begin/' \
  -e 's/always_ff @(posedge entry_clk) begin/always_ff @(posedge clk) if (load || test_mode) begin/' \
  -e 's/always_ff @(posedge slot_clk) begin/always_ff @(posedge clk) if (load || test_mode) begin/' \
  -e 's/always_ff @(posedge eth_clk) begin/always_ff @(posedge clk) if (eth_load || test_mode) begin/'
FORMAL_BUSY_INPUTS := $(FORMAL_DIR)/rtl/fhr_pkg.sv $(FORMAL_DIR)/rtl/fhr_cells.sv $(FORMAL_DIR)/rtl/fhr_clock_gate.sv \
  $(FORMAL_CORE_UNITS:%=$(FORMAL_DIR)/core/%.sv) $(FORMAL_DIR)/src/compressor_busy.sv

# Stop where a gated clock is left, since the proofs run on one clock
$(FORMAL_DIR)/core/%.sv: rtl/port/%.sv
	@mkdir -p $(@D)
	sed $(FORMAL_CORE_ENABLES) $< > $@
	@if grep -n 'posedge [a-z_]*_clk' $@; then echo "formal: gated clock left in $@"; exit 1; fi

# Planted units of the bad tasks
$(FORMAL_DIR)/planted/%.sv: tests/cases/planted_%.patch rtl/port/%.sv
	@mkdir -p $(@D)
	cp rtl/port/$*.sv $@
	patch -s $@ $<
	sed -i $(FORMAL_CORE_ENABLES) $@

# Run one task of the busy proof ($1 task, $2 log)
define formal_busy_task
sed -e 's/@RE_PER_CYCLE@/$(FORMAL_RE_PER_CYCLE)/g' formal/fhr_compressor_busy.sby > $(FORMAL_DIR)/fhr_compressor_busy.sby; \
cp formal/fhr_compressor_busy_checks.sv formal/fhr_compressor_busy_miter.sv $(FORMAL_DIR)/; \
start=$$SECONDS; \
(cd $(FORMAL_DIR) && sby -f fhr_compressor_busy.sby $(1) > $(2) 2>&1); status=$$?; \
grep -h "summary\|DONE" $(FORMAL_DIR)/$(2) | tail -3; \
echo "formal: task $(1) took $$((SECONDS - start)) s"
endef

formal-busy: $(FORMAL_BUSY_INPUTS)
	@echo "formal: compressor busy in the port core with RE_PER_CYCLE $(FORMAL_RE_PER_CYCLE)"
	@for task in $(FORMAL_BUSY_TASKS); do \
	  echo "formal: busy task $$task"; \
	  $(call formal_busy_task,$$task,fhr_compressor_busy_$$task.log); \
	  [ $$status -eq 0 ] || exit 1; \
	  grep -q "DONE (PASS" $(FORMAL_DIR)/fhr_compressor_busy_$$task.log || exit 1; \
	done

# A scheduler whose header grant ignores the section lock must break the head
# rules, a packer that is not busy in its data state must leave the
# compressor holding a section at the load, and the miter without the empty
# stages must tell busy apart.
formal-busy-bad: $(FORMAL_BUSY_INPUTS) $(FORMAL_DIR)/planted/fhr_scheduler.sv $(FORMAL_DIR)/planted/fhr_packer.sv
	@for task in stream_unlocked empty_packer miter_anywhere; do \
	  echo "formal: busy task $$task, which must fail"; \
	  $(call formal_busy_task,$$task,fhr_compressor_busy_$$task.log); \
	  if ! grep -q "returned FAIL" $(FORMAL_DIR)/fhr_compressor_busy_$$task.log; then \
	    echo "formal: busy task $$task did not fail"; exit 1; fi; \
	done
	@echo "formal: every planted busy task failed as it must"
