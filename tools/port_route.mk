# fhr_port clock tree and routing targets

PORT_ROUTE_THREADS ?= 6
PORT_CTS_DEF := $(PORT_BUILD)/4_2_repaired.def
PORT_ROUTED_DEF := $(PORT_BUILD)/5_3_fill.def
PORT_CORNERS := slow fast

PORT_ROUTE_ENV = RESULTS_DIR=$(PORT_BUILD) SDC_FILE=$(PORT_SDC_DIR)/func25$(GRADE_SUFFIX).sdc THREADS=$(PORT_ROUTE_THREADS)

.PHONY: cts-port route-port timing-route-port

cts-port: $(PORT_CTS_DEF)
route-port: $(PORT_ROUTED_DEF)

# Clock tree and repair after it
$(PORT_CTS_DEF): $(PORT_PLACED_DEF) $(PORT_FLOW)/cts.tcl $(PORT_SDC) $(PORT_FLOW)/settings.tcl
	@mkdir -p $(PORT_LOGS)
	@rm -f $(PORT_BUILD)/4_1_cts.def $@
	@echo "cts-port: laypnr, $(PORT_ROUTE_THREADS) threads"
	set -o pipefail; $(PORT_ROUTE_ENV) laypnr -exit $(PORT_FLOW)/cts.tcl 2>&1 | tee $(PORT_LOGS)/cts.log
	@test -s $@

# Global route, repair, detailed route, fill and extraction
$(PORT_ROUTED_DEF): $(PORT_CTS_DEF) $(PORT_FLOW)/route.tcl $(PORT_SDC) $(PORT_FLOW)/settings.tcl
	@rm -f $(PORT_BUILD)/5_1_grt.def $(PORT_BUILD)/5_2_route.def $@
	@echo "route-port: laypnr, $(PORT_ROUTE_THREADS) threads"
	set -o pipefail; $(PORT_ROUTE_ENV) laypnr -exit $(PORT_FLOW)/route.tcl 2>&1 | tee $(PORT_LOGS)/route.log
	@test -s $@

# Slack of the routed partition in every mode, one corner a session
timing-route-port: $(PORT_ROUTED_DEF)
	@for mode in $(PORT_MODES); do \
	  for corner in $(PORT_CORNERS); do \
	    echo "timing-route-port: $$mode at the $$corner corner"; \
	    RESULTS_DIR=$(PORT_BUILD) SDC_FILE=$(PORT_SDC_DIR)/$${mode}$(GRADE_SUFFIX).sdc MODE=$$mode CORNER=$$corner ROUTE_STEP=timing \
	      THREADS=$(PORT_ROUTE_THREADS) laypnr -exit $(PORT_FLOW)/route.tcl > $(PORT_LOGS)/timing_route_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(PORT_LOGS)/timing_route_$${mode}_$$corner.log; exit 1; }; \
	    grep -h "^timing:" $(PORT_LOGS)/timing_route_$${mode}_$$corner.log; \
	  done; \
	done
