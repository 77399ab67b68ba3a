# fhr_top flow targets

TOP_BUILD ?= $(BUILD)/fhr_top
TOP_DESIGN := designs/fhr_top.json
TOP_SDC_DIR := constraints/fhr_top
TOP_MODES := func25 func10 shift
TOP_FLOW := flow/fhr_top
TOP_THREADS ?= 8
TOP_CHECK_THREADS ?= 4
TOP_VIEWS := $(TOP_BUILD)/views
TOP_LOGS := $(TOP_BUILD)/logs
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff_early_top

TOP_RTL := $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv)
TOP_SDC := $(filter-out $(TOP_SDC_DIR)/top_view.sdc,$(wildcard $(TOP_SDC_DIR)/*.sdc))
TOP_SYNTH := $(TOP_BUILD)/synth/synth.v
TOP_PORT_LIB := $(TOP_VIEWS)/fhr_port_slow.lib
TOP_FLOORPLAN_DEF := $(TOP_BUILD)/2_floorplan.def
TOP_PLACED_DEF := $(TOP_BUILD)/3_3_place.def
TOP_PICTURE := $(TOP_BUILD)/fhr_top_placed.png
TOP_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

# The partition's views come from its routed layout, with its clock tree and
# extracted wires, so that the top's tree and hold repair see its latency.
TOP_PORT_SOURCE := $(PORT_FINAL_DEF)
TOP_PORT_SPEF := $(PORT_ROUTED_DEF:.def=.spef)

TOP_PNR_ENV = TOP_BUILD=$(TOP_BUILD) PORT_VIEWS=$(TOP_VIEWS)

.PHONY: synth-top views-top floorplan-top place-top timing-top picture-top early-top early-top-synth

synth-top: $(TOP_SYNTH)
views-top: $(TOP_PORT_LIB)
floorplan-top: $(TOP_FLOORPLAN_DEF)
place-top: $(TOP_PLACED_DEF)
picture-top: $(TOP_PICTURE)

# Synthesis of the top's own logic; partitions and SRAMs stay instances
$(TOP_SYNTH): $(TOP_RTL) $(TOP_DESIGN) $(TOP_SDC) tools/synth.tcl
	@mkdir -p $(TOP_BUILD)/synth $(TOP_LOGS)
	@echo "synth-top: gatesyn, $(TOP_THREADS) threads"
	set -o pipefail; gatesyn tools/synth.tcl -design $(TOP_DESIGN) -sdc $(TOP_SDC_DIR)/func25$(GRADE_SUFFIX).sdc \
	  -out $(TOP_BUILD)/synth -threads $(TOP_THREADS) -blackbox fhr_port -macro_lib $(TOP_SRAM_LIB) \
	  2>&1 | tee $(TOP_LOGS)/synth.log
	@grep -h "FLOW-040" $(TOP_LOGS)/synth.log

# Partition views, one corner a session
$(TOP_PORT_LIB): $(TOP_PORT_SOURCE) $(TOP_FLOW)/port_views.tcl $(TOP_SDC_DIR)/port_view.sdc
	@mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	@for corner in slow typical fast; do \
	  echo "views-top: $$corner view of fhr_port from $(TOP_PORT_SOURCE)"; \
	  PORT_VIEWS=$(TOP_VIEWS) PORT_VIEW_DEF=$(TOP_PORT_SOURCE) PORT_VIEW_SPEF=$(TOP_PORT_SPEF) VIEW_CORNER=$$corner \
	    laypnr -threads $(TOP_CHECK_THREADS) -exit $(TOP_FLOW)/port_views.tcl > $(TOP_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@for corner in slow fast; do \
	  echo "views-top: shift view of fhr_port at the $$corner corner from $(TOP_PORT_SOURCE)"; \
	  PORT_VIEWS=$(TOP_VIEWS) PORT_VIEW_DEF=$(TOP_PORT_SOURCE) PORT_VIEW_SPEF=$(TOP_PORT_SPEF) VIEW_CORNER=$$corner VIEW_MODE=shift \
	    laypnr -threads $(TOP_CHECK_THREADS) -exit $(TOP_FLOW)/port_views.tcl > $(TOP_LOGS)/views_shift_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/views_shift_$$corner.log; exit 1; }; \
	  cat $(TOP_VIEWS)/fhr_port_shift_$$corner.latency; \
	done
	@echo "$(TOP_PORT_SOURCE)" > $(TOP_VIEWS)/source.txt

# Outline, macros, pins and power grid
$(TOP_FLOORPLAN_DEF): $(TOP_SYNTH) $(TOP_PORT_LIB) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl \
  $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl
	@mkdir -p $(TOP_LOGS)
	@echo "floorplan-top: laypnr, $(TOP_THREADS) threads"
	set -o pipefail; $(TOP_PNR_ENV) laypnr -threads $(TOP_THREADS) -exit $(TOP_FLOW)/floorplan.tcl 2>&1 \
	  | tee $(TOP_LOGS)/floorplan.log | grep -E "^(floorplan|channel|pins):|ERROR"
	@test -s $@

# Global placement, repair and legalization
$(TOP_PLACED_DEF): $(TOP_FLOORPLAN_DEF) $(TOP_FLOW)/place.tcl
	@echo "place-top: laypnr, $(TOP_THREADS) threads"
	set -o pipefail; $(TOP_PNR_ENV) laypnr -threads $(TOP_THREADS) -exit $(TOP_FLOW)/place.tcl 2>&1 \
	  | tee $(TOP_LOGS)/place.log | grep -E "^place:|ERROR|worst slack|tns"
	@test -s $@

# Slow-corner slack of the placed top in every mode
timing-top: $(TOP_PLACED_DEF)
	@for mode in $(TOP_MODES); do \
	  echo "timing-top: $$mode"; \
	  $(TOP_PNR_ENV) TOP_MODE=$$mode laypnr -threads $(TOP_CHECK_THREADS) -exit $(TOP_FLOW)/report.tcl \
	    > $(TOP_LOGS)/timing_$$mode.log 2>&1 || { tail -20 $(TOP_LOGS)/timing_$$mode.log; exit 1; }; \
	  grep -h "^report:" $(TOP_LOGS)/timing_$$mode.log; \
	done

# Picture of the placed top
$(TOP_PICTURE): $(TOP_PLACED_DEF) $(TOP_FLOW)/image.tcl
	@echo "picture-top: openroad"
	$(TOP_PNR_ENV) TOP_DEF=$(TOP_PLACED_DEF) TOP_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOP_CHECK_THREADS) -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
	@test -s $@

# Constraints and taps of the placed top
early-top: $(TOP_PLACED_DEF)
	signoff run signoff/fhr_top_1ghz.toml --early $(TOP_PLACED_DEF) --out $(TOP_SIGNOFF_OUT) -j $(TOP_CHECK_THREADS)

# The top's constraints on its synthesized netlist, without the partition's views
early-top-synth: $(TOP_SYNTH)
	signoff run signoff/fhr_top_1ghz.toml --early $(TOP_SYNTH) --out $(TOP_SIGNOFF_OUT) -j $(TOP_CHECK_THREADS)
