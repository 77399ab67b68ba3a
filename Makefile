# Lucerne-FHR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
CHECK_THREADS ?= 4

# The layout is built, repaired and checked at the 1 GHz grade, whose mode
# files end in _1ghz. The same layout is signed off at 850 MHz as well.
export GRADE_SUFFIX := _1ghz

include tb/bench.mk
include model/model.mk
include tools/port.mk
include tools/port_route.mk
include flow/fhr_port/final.mk
include tools/top.mk
include tools/top_route.mk
include tools/units.mk
include flow/fhr_top/final.mk


include tools/checks.mk
include tools/handoff.mk
include tools/sims.mk
include tools/activity.mk
include formal/formal.mk

.PHONY: help ci lock reference-model function-top function-port function-1ghz-top function-1ghz-port coverage
.PHONY: signoff signoff-port signoff-top signoff-1ghz-port signoff-1ghz-top signoff-top-run signoff-1ghz-top-run handoff handoff-bad

help:
	@echo "make ci          the landing checks"
	@echo "make bench       every testbench run in the simulator"
	@echo "make bench-re4   every testbench run with the ports at RE_PER_CYCLE 4"
	@echo "make model       the ring protocol models"
	@echo "make place-port  the partition through detailed placement"
	@echo "make place-top   the top through detailed placement"
	@echo "make final-port  the routed partition as DEF and GDS"
	@echo "make final-top   the routed top as DEF and GDS"
	@echo "make signoff     both levels to GDS at 1 GHz, sign-off of each level at 1 GHz and 850 MHz,"
	@echo "                 the own checks and simulations"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make activity    the workload's SAIF on the final netlists and its power"

# Compare the locked limits
lock:
	signoff lock

# Check the reference model against its own cases
reference-model:
	python3 model/fhr_ref.py --self-test

# Run the design, bench and mutant checks of the top
function-top:
	signoff run signoff/fhr_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff_function_top -j $(CHECK_THREADS)

function-1ghz-top:
	signoff run signoff/fhr_top_1ghz.toml --only lock,design,bench,mutants --out $(BUILD)/signoff_function_1ghz_top \
	  -j $(CHECK_THREADS)

# Run the design, bench and mutant checks of the partition
function-port:
	signoff run signoff/fhr_port.toml --only lock,design,bench,mutants --out $(BUILD)/signoff_function_port \
	  -j $(CHECK_THREADS)

function-1ghz-port:
	signoff run signoff/fhr_port_1ghz.toml --only lock,design,bench,mutants --out $(BUILD)/signoff_function_1ghz_port \
	  -j $(CHECK_THREADS)

# Line and branch coverage of both levels at 1 GHz
coverage:
	signoff run signoff/fhr_port_1ghz.toml --only coverage --out $(BUILD)/signoff_coverage_port -j $(CHECK_THREADS)
	signoff run signoff/fhr_top_1ghz.toml --only coverage --out $(BUILD)/signoff_coverage_top -j $(CHECK_THREADS)

# Whole sign-off of each level and grade, the partition first
# The partition's sign-off runs with nothing beside it, since its rtl check
# gave a different result on a loaded machine (run 29). Give
# SIGNOFF_ARGS=--record after a change that moves the recorded figures.
signoff-1ghz-port: $(PORT_FINAL_GDS)
	signoff run signoff/fhr_port_1ghz.toml --out $(BUILD)/signoff/fhr_port_1ghz -j $(CHECK_THREADS) $(SIGNOFF_ARGS)

signoff-port: $(PORT_FINAL_GDS)
	signoff run signoff/fhr_port.toml --out $(BUILD)/signoff/fhr_port -j $(CHECK_THREADS) $(SIGNOFF_ARGS)

signoff-1ghz-top: $(TOP_FINAL_GDS) signoff-1ghz-port
	$(MAKE) signoff-1ghz-top-run

signoff-top: $(TOP_FINAL_GDS) signoff-port
	$(MAKE) signoff-top-run

# The top alone, once the partition's run of the same grade stands
signoff-1ghz-top-run: $(TOP_FINAL_GDS)
	signoff run signoff/fhr_top_1ghz.toml --out $(BUILD)/signoff/fhr_top_1ghz -j $(CHECK_THREADS) $(SIGNOFF_ARGS)

signoff-top-run: $(TOP_FINAL_GDS)
	signoff run signoff/fhr_top.toml --out $(BUILD)/signoff/fhr_top -j $(CHECK_THREADS) $(SIGNOFF_ARGS)

# Everything from the RTL to both layouts, the sign-off of each level at
# both grades, and the own checks on the final layouts
# The partition's two sign-off runs go first, one at a time, and the final
# netlists next, because the simulations take their inputs as they stand.
# The top's sign-off runs and the own checks then run side by side under -j.
# Every own check runs even where a sign-off fails, and make reports every
# miss. The planted hand-off faults are copies of the written views, so they
# follow once the views stand.
signoff:
	$(MAKE) final-top
	-$(MAKE) signoff-1ghz-port
	-$(MAKE) signoff-port
	$(MAKE) $(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST)
	@failed=0; \
	$(MAKE) -k signoff-1ghz-top-run signoff-top-run check-layout-port check-layout-top clocks-port clocks-top flat-top \
	  sims formal check-layout-port-bad check-layout-top-bad clocks-port-bad clocks-top-bad flat-top-bad sims-bad handoff \
	  reset-rate reset-rate-netlist reset-rate-bad-clear \
	  SIMS_PORT_NETLIST=$(CHECK_PORT_NETLIST) SIMS_TOP_DEF=$(TOP_FINAL_DEF) || failed=1; \
	$(MAKE) handoff-bad || failed=1; \
	[ $$failed -eq 0 ] || { echo "signoff: a sign-off or an own check failed, see above"; exit 1; }

# Files that a layout step writes beside its main output
$(CHECK_PORT_SCAN_DEF): $(PORT_PLACED_DEF)
	@test -s $@
$(PORT_ROUTED_DEF:.def=.spef): $(PORT_ROUTED_DEF)
	@test -s $@
$(TOP_ROUTED_DEF:.def=.spef): $(TOP_ROUTED_DEF)
	@test -s $@
$(TOP_VIEWS)/fhr_port.lef: $(TOP_PORT_LIB)
	@test -s $@

# Layouts that the simulations read
scan-flush-port scan-flush-port-bad: $(PORT_PLACED_DEF)
scan-flush-top scan-flush-top-bad xprop-top: $(TOP_PLACED_DEF) $(PORT_PLACED_DEF)

# Hand-off views of both levels
# The extraction rules of the kit hold one wire corner, so each corner's SPEF
# is the same extraction under the corner's name.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_INPUTS := $(HANDOFF_PORT_GDS) $(HANDOFF_TOP_GDS) $(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_PORT_SPEF) \
  $(CHECK_TOP_SPEF) $(HANDOFF_TOP_VIEWS)/fhr_top_slow.lib $(HANDOFF_SDCS)

handoff: $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/fhr_port $(HANDOFF)/fhr_top
	cp $(HANDOFF_PORT_GDS) $(HANDOFF)/fhr_port/fhr_port.gds
	cp $(HANDOFF_PORT_DEF) $(HANDOFF)/fhr_port/fhr_port.def
	cp $(CHECK_PORT_NETLIST) $(HANDOFF)/fhr_port/fhr_port.v
	cp $(HANDOFF_PORT_VIEWS)/fhr_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT_VIEWS)/fhr_port_$(corner).lib) \
	  $(HANDOFF)/fhr_port/
	for corner in $(HANDOFF_CORNERS); do cp $(CHECK_PORT_SPEF) $(HANDOFF)/fhr_port/fhr_port_$$corner.spef; done
	cp $(HANDOFF_PORT_SDCS) $(HANDOFF)/fhr_port/
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/fhr_top/fhr_top.gds
	cp $(HANDOFF_TOP_DEF) $(HANDOFF)/fhr_top/fhr_top.def
	cp $(CHECK_TOP_NETLIST) $(HANDOFF)/fhr_top/fhr_top.v
	cp $(HANDOFF_TOP_VIEWS)/fhr_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/fhr_top_$(corner).lib) \
	  $(HANDOFF)/fhr_top/
	for corner in $(HANDOFF_CORNERS); do cp $(CHECK_TOP_SPEF) $(HANDOFF)/fhr_top/fhr_top_$$corner.spef; done
	cp $(HANDOFF_TOP_SDCS) $(HANDOFF)/fhr_top/
	$(HANDOFF_CHECK) --folder $(HANDOFF)/fhr_port --level fhr_port --closed-with $(HANDOFF_PORT_VIEWS) | tee $(HANDOFF)/check_port.log
	$(HANDOFF_CHECK) --folder $(HANDOFF)/fhr_top --level fhr_top | tee $(HANDOFF)/check_top.log
	@ls -l $(HANDOFF)/fhr_port $(HANDOFF)/fhr_top

# A pin dropped from the top's LEF, and the partition's fast view replaced by
# its slow one, each expected to fail
HANDOFF_CHECK := set -o pipefail; python3 scripts/check_handoff.py
HANDOFF_BAD := $(BUILD)/handoff_bad

handoff-bad:
	@test -s $(HANDOFF)/check_top.log || { echo "handoff-bad: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)
	@cp -r $(HANDOFF)/fhr_port $(HANDOFF)/fhr_top $(HANDOFF_BAD)/
	@echo "handoff-bad: LEF without egress3_tvalid, expected to fail"
	python3 tests/cases/drop_lef_pin.py $(HANDOFF)/fhr_top/fhr_top.lef egress3_tvalid $(HANDOFF_BAD)/fhr_top/fhr_top.lef
	@if $(HANDOFF_CHECK) --folder $(HANDOFF_BAD)/fhr_top --level fhr_top > $(HANDOFF_BAD)/top.log; then \
	  echo "handoff-bad: the dropped pin passed"; exit 1; fi
	@grep "FAIL.*egress3_tvalid" $(HANDOFF_BAD)/top.log || { echo "handoff-bad: failed, but not on the pin"; exit 1; }
	@echo "handoff-bad: slow view as the fast one, expected to fail"
	cp $(HANDOFF)/fhr_port/fhr_port_slow.lib $(HANDOFF_BAD)/fhr_port/fhr_port_fast.lib
	@if $(HANDOFF_CHECK) --folder $(HANDOFF_BAD)/fhr_port --level fhr_port --closed-with $(HANDOFF_PORT_VIEWS) \
	  > $(HANDOFF_BAD)/port.log; then echo "handoff-bad: the slow view passed as the fast one"; exit 1; fi
	@grep "FAIL.*fhr_port_fast.lib" $(HANDOFF_BAD)/port.log || { echo "handoff-bad: failed, but not on the view"; exit 1; }
	@echo "handoff-bad: both planted faults failed"

# The landing checks, three at a time
CI_CHECKS := function-1ghz-top function-1ghz-port coverage gate-port gate-port-bad check-floorplan check-floorplan-bad \
  equivalence-port early-port early-top-synth bench-re4 bench-re4-bad

ci:
	$(MAKE) lock reference-model
	$(MAKE) -j 3 --output-sync=target $(CI_CHECKS)
	@echo "ci: every landing check passed"
