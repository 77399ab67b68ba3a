# Hand-off constraints of both levels, written by laypnr from the final layouts

HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
HANDOFF_LOGS := $(HANDOFF_SDC_DIR)/logs
HANDOFF_MODES := func25 func10 shift
HANDOFF_PORT_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/fhr_port_$(mode).sdc)
HANDOFF_TOP_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/fhr_top_$(mode).sdc)
HANDOFF_SDCS := $(HANDOFF_PORT_SDCS) $(HANDOFF_TOP_SDCS)

# Each mode's budgets resolved on the partition's built trees
$(HANDOFF_PORT_SDCS): $(HANDOFF_SDC_DIR)/fhr_port_%.sdc: $(PORT_FINAL_DEF) $(CHECK_PORT_SPEF) flow/handoff/sdc.tcl $(PORT_SDC)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $* constraints of fhr_port, laypnr"
	HANDOFF_LEVEL=fhr_port HANDOFF_MODE=$* HANDOFF_SDC=$@ HANDOFF_DEF=$(PORT_FINAL_DEF) HANDOFF_SPEF=$(CHECK_PORT_SPEF) \
	  laypnr -threads $(CHECK_THREADS) -exit flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/fhr_port_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/fhr_port_$*.log; exit 1; }

# Each mode's budgets resolved on the top's built trees, over the partition views
$(HANDOFF_TOP_SDCS): $(HANDOFF_SDC_DIR)/fhr_top_%.sdc: $(TOP_FINAL_DEF) $(CHECK_TOP_SPEF) $(TOP_PORT_LIB) flow/handoff/sdc.tcl $(TOP_SDC)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $* constraints of fhr_top, laypnr"
	HANDOFF_LEVEL=fhr_top HANDOFF_MODE=$* HANDOFF_SDC=$@ HANDOFF_DEF=$(TOP_FINAL_DEF) HANDOFF_SPEF=$(CHECK_TOP_SPEF) \
	  PORT_VIEWS=$(TOP_VIEWS) laypnr -threads $(CHECK_THREADS) -exit flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/fhr_top_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/fhr_top_$*.log; exit 1; }
