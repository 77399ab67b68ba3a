# Hand-off constraints of both levels, written by laypnr from the final layouts

# The final layouts of both levels
HANDOFF_PORT_GDS ?= $(PORT_FINAL_GDS)
HANDOFF_PORT_DEF ?= $(PORT_FINAL_DEF)
HANDOFF_PORT_VIEWS ?= $(TOP_VIEWS)
HANDOFF_TOP_GDS ?= $(TOP_FINAL_GDS)
HANDOFF_TOP_DEF ?= $(TOP_FINAL_DEF)
HANDOFF_TOP_VIEWS ?= $(TOP_HANDOFF)

HANDOFF_SDC_DIR ?= $(BUILD)/handoff_sdc
HANDOFF_LOGS := $(HANDOFF_SDC_DIR)/logs
# Each mode of both grades: the 850 MHz files have no suffix
HANDOFF_MODES := $(foreach mode,func25 func10 shift,$(mode) $(mode)_1ghz)
HANDOFF_PORT_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/fhr_port_$(mode).sdc)
HANDOFF_TOP_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/fhr_top_$(mode).sdc)
HANDOFF_SDCS := $(HANDOFF_PORT_SDCS) $(HANDOFF_TOP_SDCS)

# Each mode's budgets resolved on the partition's built trees
$(HANDOFF_PORT_SDCS): $(HANDOFF_SDC_DIR)/fhr_port_%.sdc: $(HANDOFF_PORT_DEF) $(CHECK_PORT_SPEF) flow/handoff/sdc.tcl $(PORT_SDC)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $* constraints of fhr_port, laypnr"
	HANDOFF_LEVEL=fhr_port HANDOFF_MODE=$* HANDOFF_SDC=$@ HANDOFF_DEF=$(HANDOFF_PORT_DEF) HANDOFF_SPEF=$(CHECK_PORT_SPEF) \
	  laypnr -threads $(CHECK_THREADS) -exit flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/fhr_port_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/fhr_port_$*.log; exit 1; }

# Each mode's budgets resolved on the top's built trees, over the partition views
$(HANDOFF_TOP_SDCS): $(HANDOFF_SDC_DIR)/fhr_top_%.sdc: $(HANDOFF_TOP_DEF) $(CHECK_TOP_SPEF) $(HANDOFF_PORT_VIEWS)/fhr_port_slow.lib \
  flow/handoff/sdc.tcl $(TOP_SDC)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $* constraints of fhr_top, laypnr"
	HANDOFF_LEVEL=fhr_top HANDOFF_MODE=$* HANDOFF_SDC=$@ HANDOFF_DEF=$(HANDOFF_TOP_DEF) HANDOFF_SPEF=$(CHECK_TOP_SPEF) \
	  PORT_VIEWS=$(HANDOFF_PORT_VIEWS) laypnr -threads $(CHECK_THREADS) -exit flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/fhr_top_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/fhr_top_$*.log; exit 1; }
