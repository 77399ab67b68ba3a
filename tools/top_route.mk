# fhr_top clock tree and routing targets

TOP_ROUTE_THREADS ?= 8
TOP_CTS_DEF := $(TOP_BUILD)/4_2_repaired.def
TOP_SHIFT_DEF := $(TOP_BUILD)/4_3_shift.def
TOP_FILLED_DEF := $(TOP_BUILD)/5_3_fill.def
TOP_ECO_DEF := $(TOP_BUILD)/5_4_eco.def
TOP_ROUTED_DEF := $(TOP_BUILD)/5_5_trim.def
TOP_CORNERS := slow fast

.PHONY: cts-top route-top eco-top trim-top timing-route-top

cts-top: $(TOP_CTS_DEF)
route-top: $(TOP_FILLED_DEF)
eco-top: $(TOP_ECO_DEF)
trim-top: $(TOP_ROUTED_DEF)

# Clock trees, SRAM clocks and repair after the tree
$(TOP_CTS_DEF): $(TOP_PLACED_DEF) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/keep_enable.tcl $(TOP_SDC)
	@mkdir -p $(TOP_LOGS)
	@rm -f $(TOP_BUILD)/4_1_cts.def $@
	@echo "cts-top: laypnr, $(TOP_ROUTE_THREADS) threads"
	set -o pipefail; $(TOP_PNR_ENV) THREADS=$(TOP_ROUTE_THREADS) laypnr -exit $(TOP_FLOW)/cts.tcl 2>&1 \
	  | tee $(TOP_LOGS)/cts.log | grep -E "^cts:|ERROR|worst slack|tns"
	@test -s $@

# Hold repair in shift
$(TOP_SHIFT_DEF): $(TOP_CTS_DEF) $(TOP_FLOW)/shift_hold.tcl $(TOP_FLOW)/keep_enable.tcl $(TOP_SDC)
	@rm -f $@
	@echo "shift-top: laypnr, $(TOP_ROUTE_THREADS) threads"
	set -o pipefail; $(TOP_PNR_ENV) THREADS=$(TOP_ROUTE_THREADS) laypnr -exit $(TOP_FLOW)/shift_hold.tcl 2>&1 \
	  | tee $(TOP_LOGS)/shift_hold.log | grep -E "^shift:|ERROR|worst slack|tns"
	@test -s $@

# Global route, repair, detailed route, fill and extraction
$(TOP_FILLED_DEF): $(TOP_SHIFT_DEF) $(TOP_FLOW)/route.tcl $(TOP_FLOW)/keep_enable.tcl $(TOP_SDC)
	@mkdir -p $(TOP_BUILD)/reports
	@rm -f $(TOP_BUILD)/5_1_grt.def $(TOP_BUILD)/5_2_route.def $@
	@echo "route-top: laypnr, $(TOP_ROUTE_THREADS) threads"
	set -o pipefail; $(TOP_PNR_ENV) THREADS=$(TOP_ROUTE_THREADS) laypnr -exit $(TOP_FLOW)/route.tcl 2>&1 \
	  | tee $(TOP_LOGS)/route.log | grep -E "^route:|ERROR|GRT-0111|DRT-0199|worst slack|tns"
	@test -s $@

# Shift-mode hold repair on the extracted wires, as an ECO of the routed top
$(TOP_ECO_DEF): $(TOP_FILLED_DEF) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/keep_enable.tcl $(TOP_SDC)
	@rm -f $(TOP_BUILD)/5_4_eco_route.def $(TOP_BUILD)/5_4_eco.spef $@
	@echo "eco-top: laypnr, $(TOP_ROUTE_THREADS) threads"
	set -o pipefail; $(TOP_PNR_ENV) THREADS=$(TOP_ROUTE_THREADS) laypnr -exit $(TOP_FLOW)/eco.tcl 2>&1 \
	  | tee $(TOP_LOGS)/eco.log | grep -E "^eco:|ERROR|DRT-0199"
	@test -s $@

# Hold padding trimmed off the paths that miss setup, on the
# extracted wires in func25 and shift at both corners
$(TOP_ROUTED_DEF): $(TOP_ECO_DEF) $(TOP_FLOW)/trim.tcl $(TOP_SDC)
	@rm -f $(TOP_BUILD)/5_5_trim.spef $@
	@echo "trim-top: laypnr, $(TOP_ROUTE_THREADS) threads"
	set -o pipefail; $(TOP_PNR_ENV) THREADS=$(TOP_ROUTE_THREADS) laypnr -exit $(TOP_FLOW)/trim.tcl 2>&1 \
	  | tee $(TOP_LOGS)/trim.log | grep -E "^trim:|ERROR|DRT-0199"
	@test -s $@
	@test -s $(TOP_BUILD)/5_5_trim.spef

# Slack, insertion and skew of the routed top in every mode, one corner a session
timing-route-top: $(TOP_ROUTED_DEF)
	@for mode in $(TOP_MODES); do \
	  for corner in $(TOP_CORNERS); do \
	    echo "timing-route-top: $$mode at the $$corner corner"; \
	    $(TOP_PNR_ENV) TOP_MODE=$$mode CORNER=$$corner ROUTE_STEP=timing THREADS=$(TOP_CHECK_THREADS) \
	      laypnr -exit $(TOP_FLOW)/route.tcl > $(TOP_LOGS)/timing_route_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(TOP_LOGS)/timing_route_$${mode}_$$corner.log; exit 1; }; \
	    grep -h "^timing:" $(TOP_LOGS)/timing_route_$${mode}_$$corner.log; \
	  done; \
	done

# Timing views and abstract of the routed top, one corner a session
TOP_HANDOFF := $(TOP_BUILD)/handoff
TOP_HANDOFF_LIB := $(TOP_HANDOFF)/fhr_top_slow.lib

.PHONY: views-final-top
views-final-top: $(TOP_HANDOFF_LIB)

$(TOP_HANDOFF_LIB): $(TOP_ROUTED_DEF) $(TOP_FLOW)/top_views.tcl $(TOP_SDC_DIR)/top_view.sdc
	@mkdir -p $(TOP_HANDOFF) $(TOP_LOGS)
	@for corner in slow typical fast; do \
	  echo "views-final-top: $$corner view of fhr_top"; \
	  $(TOP_PNR_ENV) TOP_HANDOFF=$(TOP_HANDOFF) VIEW_CORNER=$$corner \
	    laypnr -threads $(TOP_CHECK_THREADS) -exit $(TOP_FLOW)/top_views.tcl > $(TOP_LOGS)/top_views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/top_views_$$corner.log; exit 1; }; \
	done
