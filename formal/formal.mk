# Mutant proofs

FORMAL_DIR := $(BUILD)/formal
FORMAL_GATE_TASKS := drop_cycle drop_first_beat
FORMAL_COMPRESSOR_TASKS := shift_top round_select
FORMAL_RE_PER_CYCLE = $(shell sed -n 's/^ *parameter int RE_PER_CYCLE = \([0-9]*\).*/\1/p' rtl/port/fhr_port.sv | head -1)

# The compressor's clock gates are read as the enables that their latches
# make of them, since the proofs run on one clock.
FORMAL_ENABLES := -e 's/always_ff @(posedge collect_clk) begin/always_ff @(posedge clk) if (collect_enable || test_mode) begin/' \
  -e 's/always_ff @(posedge emit_clk) begin/always_ff @(posedge clk) if (emit_take || test_mode) begin/'

.PHONY: formal formal-gate formal-compressor formal-bad

formal: formal-gate formal-compressor formal-bad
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
