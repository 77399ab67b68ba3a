# Workload activity of the final netlists, and its power

ACTIVITY_BUILD ?= $(BUILD)/activity
ACTIVITY_THREADS ?= 4
# The simulation gains little from more threads, and it peaked near 11 GB
# with two.
ACTIVITY_SIM_THREADS ?= 2
ACTIVITY_RUN ?= +test=workload +seed=1
ACTIVITY_SEED ?= 1

# Inputs: the final netlists of both levels and their extracted wires
ACTIVITY_PORT_NETLIST ?= $(CHECK_PORT_NETLIST)
ACTIVITY_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
ACTIVITY_PORT_SPEF ?= $(CHECK_PORT_SPEF)
ACTIVITY_TOP_SPEF ?= $(CHECK_TOP_SPEF)

ACTIVITY_SAIF := $(ACTIVITY_BUILD)/fhr_top_workload.saif
ACTIVITY_SCOPE := fhr_tb/dut
ACTIVITY_LOGS := $(ACTIVITY_BUILD)/logs
ACTIVITY_CELLS := $(ACTIVITY_BUILD)/cells
ACTIVITY_MIN_SHARE := 95

# The bench as sign-off builds it, without the checks bound into the design
ACTIVITY_BENCH := $(filter-out tb/fhr_bound_checks.sv,$(BENCH_TB))

# Cell models for the activity
# Poppy writes no activity inside a module marked `celldefine or holding a
# specify block, and read_saif matches the SAIF at the pins of each cell. The
# copies drop both, and the delayed nets that the timing checks drove are
# tied to their pins, as -nospecify does in the other gate-level runs.
ACTIVITY_CELL_EDIT := sed -E -e '/`(end)?celldefine/d' -e '/^\s*specify\b/,/^\s*endspecify\b/d' \
  -e '/__bar/!{/^\s*wire\s+delayed_/s/delayed_([A-Za-z0-9]+)/delayed_\1 = \1/g}'

# Gate level in Poppy, four states
# Every cell's sequential table starts at a random value, as in silicon.
ACTIVITY_POPPY = poppy sim --threads $(ACTIVITY_SIM_THREADS) --build-threads $(ACTIVITY_SIM_THREADS) \
  --timescale 1ns/1ps --top fhr_tb --seed $(ACTIVITY_SEED) -initreg random:$(ACTIVITY_SEED) \
  --activity $(ACTIVITY_SAIF) --activity-scope $(subst /,.,$(ACTIVITY_SCOPE))
ACTIVITY_PLUSARGS = $(ACTIVITY_RUN) $(BENCH_PERIOD)

ACTIVITY_POWER_ENV = THREADS=$(ACTIVITY_THREADS) TOP_NETLIST=$(ACTIVITY_TOP_NETLIST) \
  PORT_NETLIST=$(ACTIVITY_PORT_NETLIST) TOP_SPEF=$(ACTIVITY_TOP_SPEF) PORT_SPEF=$(ACTIVITY_PORT_SPEF) \
  MIN_SHARE=$(ACTIVITY_MIN_SHARE)

.PHONY: activity activity-sim activity-power activity-bad

activity: activity-sim
	@$(MAKE) --no-print-directory activity-power

# Inputs are taken as they stand, and never built from here, because the
# layout targets would rebuild a whole level.
define activity_inputs
for input in $(1); do \
  [ -s $$input ] || { echo "activity: $$input is missing, build the layouts and netlists first"; exit 1; }; \
done
endef

# Run the workload on the netlists
activity-sim:
	@$(call activity_inputs,$(ACTIVITY_PORT_NETLIST) $(ACTIVITY_TOP_NETLIST)); \
	rm -rf $(ACTIVITY_CELLS) $(ACTIVITY_SAIF); mkdir -p $(ACTIVITY_CELLS) $(ACTIVITY_LOGS); \
	for model in $(SIMS_CELL_MODELS); do $(ACTIVITY_CELL_EDIT) $$model > $(ACTIVITY_CELLS)/$$(basename $$model); done; \
	$(SIMS_FLAVOURS) $(ACTIVITY_TOP_NETLIST) > $(ACTIVITY_BUILD)/fhr_top.v; \
	$(SIMS_FLAVOURS) $(ACTIVITY_PORT_NETLIST) > $(ACTIVITY_BUILD)/fhr_port.v; \
	echo "activity: $(ACTIVITY_RUN) on $(ACTIVITY_TOP_NETLIST) and $(ACTIVITY_PORT_NETLIST)"; \
	echo "activity: Poppy, four states, $(ACTIVITY_SIM_THREADS) threads, activity of $(ACTIVITY_SCOPE)"; \
	start=$$SECONDS; \
	$(ACTIVITY_POPPY) $(ACTIVITY_BENCH) $(ACTIVITY_BUILD)/fhr_top.v $(ACTIVITY_BUILD)/fhr_port.v \
	  sim/fakeram7_256x256.sv $(ACTIVITY_CELLS)/*.v $(ACTIVITY_PLUSARGS) > $(ACTIVITY_LOGS)/workload.log 2>&1; \
	code=$$?; \
	echo "activity: simulated in $$((SECONDS - start)) s, exit code $$code"; \
	grep -e '^\[' -e '^port ' -e '^FIGURE' -e '^frames checked' -e '^ingest' $(ACTIVITY_LOGS)/workload.log; \
	last=$$(grep -v -e '^poppy: ' -e ': warning: ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(ACTIVITY_LOGS)/workload.log | tail -1); \
	if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(ACTIVITY_LOGS)/workload.log; then \
	  grep -m 10 -e 'check failed' -e 'BENCH FAIL' -e 'error' -e 'watchdog' $(ACTIVITY_LOGS)/workload.log; \
	  echo "activity: FAIL, the workload did not pass on the netlists"; exit 1; \
	fi; \
	[ -s $(ACTIVITY_SAIF) ] || { echo "activity: FAIL, no SAIF was written"; exit 1; }; \
	echo "activity: BENCH PASS, wrote $(ACTIVITY_SAIF) ($$(du -h $(ACTIVITY_SAIF) | cut -f1))"

# Power of the workload at the typical corner ($1 SAIF, $2 report, $3 log)
define activity_power
$(ACTIVITY_POWER_ENV) SAIF=$(1) SAIF_SCOPE=$(ACTIVITY_SCOPE) POWER_REPORT=$(2) \
  laypnr -threads $(ACTIVITY_THREADS) -exit flow/handoff/power.tcl > $(3) 2>&1
endef

activity-power:
	@$(call activity_inputs,$(ACTIVITY_PORT_NETLIST) $(ACTIVITY_TOP_NETLIST) $(ACTIVITY_PORT_SPEF) \
	  $(ACTIVITY_TOP_SPEF) $(ACTIVITY_SAIF)); \
	mkdir -p $(ACTIVITY_LOGS); \
	echo "activity-power: $(ACTIVITY_SAIF) on both netlists, laypnr, $(ACTIVITY_THREADS) threads"; \
	start=$$SECONDS; \
	$(call activity_power,$(ACTIVITY_SAIF),$(ACTIVITY_BUILD)/power.txt,$(ACTIVITY_LOGS)/power.log); \
	code=$$?; \
	grep -h -e '^power:' -e '^Error' $(ACTIVITY_LOGS)/power.log; \
	[ $$code -eq 0 ] || { echo "activity-power: FAIL"; exit 1; }; \
	echo "activity-power: wrote $(ACTIVITY_BUILD)/power.txt in $$((SECONDS - start)) s"

# The same SAIF with the scope of u_port3 renamed, so that none of that
# partition's pins are found. One partition holds about a ninth of the pins,
# which must take the share under the limit.
ACTIVITY_BAD_SAIF := $(ACTIVITY_BUILD)/bad/fhr_top_port3_renamed.saif

activity-bad:
	@$(call activity_inputs,$(ACTIVITY_PORT_NETLIST) $(ACTIVITY_TOP_NETLIST) $(ACTIVITY_PORT_SPEF) \
	  $(ACTIVITY_TOP_SPEF) $(ACTIVITY_SAIF)); \
	mkdir -p $(dir $(ACTIVITY_BAD_SAIF)) $(ACTIVITY_LOGS); \
	sed -E 's/^( *\(INSTANCE )u_port3$$/\1u_port3_renamed/' $(ACTIVITY_SAIF) > $(ACTIVITY_BAD_SAIF); \
	[ $$(grep -c '(INSTANCE u_port3_renamed$$' $(ACTIVITY_BAD_SAIF)) -eq 1 ] \
	  || { echo "activity-bad: u_port3 is not a scope of $(ACTIVITY_SAIF) once"; exit 1; }; \
	log=$(ACTIVITY_LOGS)/power_bad.log; \
	echo "activity-bad: u_port3 renamed in the SAIF, expected to fail"; \
	if $(call activity_power,$(ACTIVITY_BAD_SAIF),$(ACTIVITY_BUILD)/bad/power.txt,$$log); then \
	  grep -h '^power:' $$log; echo "activity-bad: the bad case passed"; exit 1; \
	fi; \
	grep -h -e '^power:' -e '^Error' $$log; \
	grep -q '^power: FAIL annotation ' $$log \
	  || { echo "activity-bad: the power step failed, but not on the annotation check"; exit 1; }; \
	echo "activity-bad: the bad case failed as planted"
