# fhr_port flow targets

PORT_BUILD ?= $(BUILD)/fhr_port
PORT_DESIGN := designs/fhr_port.json
PORT_SDC_DIR := constraints/fhr_port
PORT_MODES := func25 func10 shift
PORT_FLOW := flow/fhr_port
PORT_RE_PER_CYCLE ?=
PORT_THREADS ?= 8
PORT_CHECK_THREADS ?= 4
PORT_SIGNOFF_OUT ?= $(BUILD)/signoff_early_port

PORT_RTL := $(wildcard rtl/common/*.sv rtl/port/*.sv)
PORT_SDC := $(wildcard $(PORT_SDC_DIR)/*.sdc)
PORT_SYNTH := $(PORT_BUILD)/synth/synth.v
PORT_FLOORPLAN_DEF := $(PORT_BUILD)/2_2_pdn.def
PORT_PLACED_DEF := $(PORT_BUILD)/3_3_placed.def
PORT_LOGS := $(PORT_BUILD)/logs

PORT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PORT_EQ_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(PORT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PORT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PORT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PORT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PORT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

PORT_PNR_ENV = RESULTS_DIR=$(PORT_BUILD) SDC_FILE=$(PORT_SDC_DIR)/func25$(GRADE_SUFFIX).sdc NETLIST=$(PORT_SYNTH)

.PHONY: synth-port synth-port-sweep floorplan-port place-port timing-port eqcheck-port-layout eqcheck-port early-port picture-port

synth-port: $(PORT_SYNTH)
floorplan-port: $(PORT_FLOORPLAN_DEF)
place-port: $(PORT_PLACED_DEF)

# Synthesis at the slow corner in the main mode
$(PORT_SYNTH): $(PORT_RTL) $(PORT_DESIGN) $(PORT_SDC) tools/synth.tcl
	@mkdir -p $(PORT_BUILD)/synth $(PORT_LOGS)
	@echo "synth-port: gatesyn, $(PORT_THREADS) threads"
	set -o pipefail; gatesyn tools/synth.tcl -design $(PORT_DESIGN) -sdc $(PORT_SDC_DIR)/func25$(GRADE_SUFFIX).sdc \
	  -out $(PORT_BUILD)/synth -threads $(PORT_THREADS) \
	  $(if $(PORT_RE_PER_CYCLE),-parameter RE_PER_CYCLE=$(PORT_RE_PER_CYCLE)) \
	  2>&1 | tee $(PORT_LOGS)/synth.log
	@grep -h "FLOW-040" $(PORT_LOGS)/synth.log

# Cell counts over the compressor width, one synthesis each
synth-port-sweep: $(PORT_RTL) $(PORT_DESIGN) $(PORT_SDC) tools/synth.tcl
	@mkdir -p $(PORT_BUILD)/sweep
	@for lanes in 2 3 4 5 6; do \
	  echo "synth-port-sweep: RE_PER_CYCLE=$$lanes"; \
	  gatesyn tools/synth.tcl -design $(PORT_DESIGN) -sdc $(PORT_SDC_DIR)/func25$(GRADE_SUFFIX).sdc \
	    -out $(PORT_BUILD)/sweep/re$$lanes -threads $(PORT_THREADS) -parameter RE_PER_CYCLE=$$lanes \
	    > $(PORT_BUILD)/sweep/re$$lanes.log 2>&1 || exit 1; \
	  grep -h "FLOW-040" $(PORT_BUILD)/sweep/re$$lanes.log; \
	done

# Floorplan and power grid
$(PORT_FLOORPLAN_DEF): $(PORT_SYNTH) $(PORT_FLOW)/floorplan.tcl $(PORT_FLOW)/pdn.tcl $(PORT_FLOW)/settings.tcl
	@mkdir -p $(PORT_LOGS)
	@rm -f $(PORT_BUILD)/2_1_floorplan.def $@
	@echo "floorplan-port: laypnr, $(PORT_THREADS) threads"
	set -o pipefail; $(PORT_PNR_ENV) THREADS=$(PORT_THREADS) laypnr -exit $(PORT_FLOW)/floorplan.tcl 2>&1 | tee $(PORT_LOGS)/floorplan.log
	@test -s $(PORT_BUILD)/2_1_floorplan.def
	set -o pipefail; $(PORT_PNR_ENV) THREADS=$(PORT_THREADS) laypnr -exit $(PORT_FLOW)/pdn.tcl 2>&1 | tee $(PORT_LOGS)/pdn.log
	@test -s $@

# Scan, global placement, stitching, repair and legalization
$(PORT_PLACED_DEF): $(PORT_FLOORPLAN_DEF) $(PORT_FLOW)/place.tcl $(PORT_SDC) $(PORT_FLOW)/settings.tcl
	@rm -f $@
	@echo "place-port: laypnr, $(PORT_THREADS) threads"
	set -o pipefail; $(PORT_PNR_ENV) THREADS=$(PORT_THREADS) laypnr -exit $(PORT_FLOW)/place.tcl 2>&1 | tee $(PORT_LOGS)/place.log
	@test -s $@
	RESULTS_DIR=$(PORT_BUILD) python3 $(PORT_FLOW)/picture.py

# Slack of the placed partition in every mode
timing-port: $(PORT_PLACED_DEF)
	@for mode in $(PORT_MODES); do \
	  echo "timing-port: $$mode"; \
	  RESULTS_DIR=$(PORT_BUILD) SDC_FILE=$(PORT_SDC_DIR)/$${mode}$(GRADE_SUFFIX).sdc MODE=$$mode THREADS=$(PORT_CHECK_THREADS) \
	    laypnr -exit $(PORT_FLOW)/timing.tcl > $(PORT_LOGS)/timing_$$mode.log 2>&1 || exit 1; \
	  grep -h "^timing:" $(PORT_LOGS)/timing_$$mode.log; \
	done

# Picture of the placed partition
picture-port: $(PORT_PLACED_DEF)
	RESULTS_DIR=$(PORT_BUILD) python3 $(PORT_FLOW)/picture.py

# Equivalence checks
# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in a real folder under the build with its inputs one level down.
# The layout job proves the placed netlist against the synthesized one,
# register by register, and the RTL job proves the synthesized netlist against
# the RTL. A direct job from the placed netlist to the RTL ended without an
# answer after 14 minutes, where the two steps take under a minute.
PORT_EQ_LIB_LIST := $(foreach lib,$(PORT_EQ_LIBS),'$(lib)',)
PORT_EQ_STRIP := python3 -c 'import re, sys; text = open(sys.argv[1]).read(); end = text.index(");"); \
  text = re.sub(r",\s*scan_out\b", "", text[:end]) + text[end:]; \
  open(sys.argv[2], "w").write(text.replace("output [1:0] scan_out;", "wire [1:0] scan_out;", 1))'

eqcheck-port-layout: $(PORT_PLACED_DEF)
	@echo "eqcheck-port-layout: placed netlist against the synthesized one, $(PORT_CHECK_THREADS) threads"
	@real=$$(realpath -m $(PORT_BUILD))/eqcheck_layout; rm -rf $$real; mkdir -p $$real/in; \
	$(PORT_EQ_STRIP) $(PORT_SYNTH) $$real/in/synth.v; \
	cp $(PORT_BUILD)/3_3_placed_functional.v $$real/in/placed.v; \
	cp -r $(PORT_BUILD)/synth/stages $$real/in/stages; \
	sed -e "s|@LIBS@|$(PORT_EQ_LIB_LIST)|; s|,]|]|" tools/eqcheck_port_layout.yaml > $$real/in/job.yaml; \
	cd $$real && eqcheck --config in/job.yaml 2>&1 | tee run.log | grep --line-buffered -e "at work" -e Verdict; \
	status=$${PIPESTATUS[0]}; echo "eqcheck-port-layout: exit $$status"; exit $$status

eqcheck-port: eqcheck-port-layout
	@echo "eqcheck-port: synthesized netlist against the RTL"
	@real=$$(realpath -m $(PORT_BUILD))/eqcheck; rm -rf $$real; mkdir -p $$real/in; \
	gatesyn ref --top fhr_port $(foreach lib,$(PORT_EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $$real/in/ref.findings -o $$real/in/ref.v \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(PORT_DESIGN)"))["files"]))') \
	  > $(PORT_LOGS)/eqcheck_ref.log 2>&1 || { tail -20 $(PORT_LOGS)/eqcheck_ref.log; exit 1; }; \
	$(PORT_EQ_STRIP) $(PORT_SYNTH) $$real/in/synth.v; \
	cp -r $(PORT_BUILD)/synth/stages $$real/in/stages; \
	sed -e "s|@LIBS@|$(PORT_EQ_LIB_LIST)|; s|,]|]|" tools/eqcheck_port.yaml > $$real/in/job.yaml; \
	echo "eqcheck-port: eqcheck, $(PORT_CHECK_THREADS) threads"; \
	cd $$real && eqcheck --config in/job.yaml 2>&1 | tee run.log | grep --line-buffered -e "at work" -e Verdict; \
	status=$${PIPESTATUS[0]}; echo "eqcheck-port: exit $$status"; exit $$status

# Constraints and taps of the placed partition
early-port: $(PORT_PLACED_DEF)
	signoff run signoff/fhr_port_1ghz.toml --early $(PORT_PLACED_DEF) --out $(PORT_SIGNOFF_OUT) -j $(PORT_CHECK_THREADS)

include scripts/check_floorplan.mk

# Placed-stage gate in every mode
# It fails on a constraint that matches nothing, an unconstrained endpoint,
# an open supply pin or a misplaced macro.
.PHONY: gate-port gate-port-bad
gate-port: $(PORT_PLACED_DEF)
	@for mode in $(PORT_MODES); do \
	  echo "gate-port: $$mode"; \
	  MODE=$$mode PLACED_DEF=$(PORT_PLACED_DEF) SDC_FILE=$(PORT_SDC_DIR)/$${mode}$(GRADE_SUFFIX).sdc \
	    laypnr -threads $(PORT_CHECK_THREADS) -exit tools/stage_gate.tcl > $(PORT_LOGS)/gate_$$mode.log 2>&1; \
	  status=$$?; grep -h "^gate:" $(PORT_LOGS)/gate_$$mode.log; \
	  [ $$status -eq 0 ] || { echo "gate-port: $$mode failed"; exit 1; }; \
	done

# Planted faults that the gate must catch
gate-port-bad: $(PORT_PLACED_DEF)
	@for case in unmatched open_reset; do \
	  echo "gate-port-bad: $$case, expected to fail"; \
	  if MODE=func25 PLACED_DEF=$(PORT_PLACED_DEF) SDC_FILE=tests/cases/fhr_port_gate_$$case.sdc \
	    laypnr -threads $(PORT_CHECK_THREADS) -exit tools/stage_gate.tcl > $(PORT_LOGS)/gate_bad_$$case.log 2>&1; then \
	    echo "gate-port-bad: $$case passed the gate"; exit 1; \
	  fi; \
	  grep -h "^gate: .*\(matches nothing\|unconstrained\)" $(PORT_LOGS)/gate_bad_$$case.log; \
	done

# Tool-neutral name of the equivalence proof
.PHONY: equivalence-port
equivalence-port: eqcheck-port
