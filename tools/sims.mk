# Scan flush, four-state reset and rate-switching simulations in Poppy

SIMS_BUILD ?= $(BUILD)/sims
SIMS_THREADS ?= 4
SIMS_SEED ?= 1
SIMS_XPROP_SEEDS ?= 1 2
SIMS_RATE_SEEDS ?= 1 2
SIMS_RATE_ALL_SEEDS ?= 1 2 3 4
SIMS_FINAL_RATE_SEEDS ?= 1 2 3 4 5 6 7 8
SIMS_RATE_SWITCHES ?= 16
SIMS_POPPY = poppy sim -nospecify --threads $(SIMS_THREADS) --build-threads $(SIMS_THREADS)

# Inputs: the placed partition netlist and the top's placed layout
SIMS_PORT_NETLIST ?= $(BUILD)/fhr_port/3_3_placed.v
SIMS_TOP_DEF ?= $(BUILD)/fhr_top/3_3_place.def
SIMS_TOP_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(BUILD)/fhr_top/views/fhr_port.lef
SIMS_TOP_NETLIST ?=
SIMS_TOP_USED = $(or $(SIMS_TOP_NETLIST),$(SIMS_BUILD)/top/fhr_top_placed.v)

# Cell models of the kit, read where they lie
SIMS_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIMS_CELL_MODELS := $(sort $(wildcard $(SIMS_CELLS)/asap7sc7p5t_*.v)) $(SIMS_CELLS)/empty.v
SIMS_MODELS := $(SIMS_CELL_MODELS) sim/fakeram7_256x256.sv
SIMS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fhr_top.json"))["files"]))')

# The kit models only the R flavour, and every flavour shares its function
SIMS_FLAVOURS := sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /'

SIMS_SCAN_FILES := tests/sims/fhr_scan_flush.sv
SIMS_XPROP_FILES := tests/sims/fhr_sim_ingest.sv tests/sims/fhr_xprop_port_watch.sv tests/sims/fhr_xprop_top_tb.sv
SIMS_RATE_FILES := tests/sims/fhr_sim_ingest.sv tests/sims/fhr_rate_clock_watch.sv tests/sims/fhr_rate_switch_tb.sv
SIMS_RATE_ALL_FILES := tests/sims/fhr_sim_ingest.sv tests/sims/fhr_rate_clock_watch.sv tests/sims/fhr_rate_switch_all_tb.sv

.PHONY: sims scan-flush-port scan-flush-top xprop-top rate-switch rate-switch-all rate-switch-final rate-switch-sdf
.PHONY: sims-bad scan-flush-port-bad scan-flush-top-bad xprop-top-bad rate-switch-bad rate-switch-all-bad
.PHONY: rate-switch-sdf-fast rate-switch-sdf-bad

sims: scan-flush-port scan-flush-top xprop-top rate-switch rate-switch-all rate-switch-final
sims-bad: scan-flush-port-bad scan-flush-top-bad xprop-top-bad rate-switch-bad rate-switch-all-bad

# Inputs are taken as they stand, and never built from here, because the
# layout targets would rebuild a whole level.
define sims_inputs
for input in $(1); do \
  [ -s $$input ] || { echo "sims: $$input is missing, build the layout first"; exit 1; }; \
done
endef

# Top netlist: the one given, or one written from the placed layout whenever
# the layout is newer
define sims_top_write
if [ ! -s $(SIMS_TOP_USED) ] || [ $(SIMS_TOP_DEF) -nt $(SIMS_TOP_USED) ]; then \
  $(call sims_inputs,$(SIMS_TOP_DEF) $(SIMS_TOP_LEFS)); \
  mkdir -p $(dir $(SIMS_TOP_USED)); \
  echo "sims: writing the top netlist from $(SIMS_TOP_DEF), laypnr, $(SIMS_THREADS) threads"; \
  THREADS=$(SIMS_THREADS) MACRO_LEFS="$(SIMS_TOP_LEFS)" LAYOUT_DEF=$(SIMS_TOP_DEF) NETLIST_OUT=$(SIMS_TOP_USED) \
    laypnr -threads $(SIMS_THREADS) -exit tests/sims/write_netlist.tcl > $(SIMS_TOP_USED).log 2>&1 \
    || { tail -20 $(SIMS_TOP_USED).log; exit 1; }; \
fi
endef

define sims_top_netlist
$(call sims_inputs,$(SIMS_PORT_NETLIST)); \
$(if $(SIMS_TOP_NETLIST),$(call sims_inputs,$(SIMS_TOP_NETLIST)),$(sims_top_write))
endef

# Trace the chains of a netlist ($1 top, $2 folder, $3 netlists)
# The simulation still runs when a chain is broken, so that every other chain
# is shifted, and the target fails at the end.
define sims_trace
python3 tests/sims/scan_chains.py --top $(1) --models $(SIMS_MODELS) --out $(2) --netlists $(3)
endef

# Shift every chain ($1 bench, $2 folder with chains.svh, $3 netlists, $4 log)
define sims_shift
$(SIMS_POPPY) -I $(2) $(SIMS_SCAN_FILES) tests/sims/$(1).sv $(3) sim/fakeram7_256x256.sv $(SIMS_CELL_MODELS) \
  --top $(1) --seed $(SIMS_SEED) +seed=$(SIMS_SEED) 2>&1 | tee $(4)
endef

# Scan flush of the partition
scan-flush-port:
	@set -o pipefail; $(call sims_inputs,$(SIMS_PORT_NETLIST)); \
	dir=$(SIMS_BUILD)/scan_port; rm -rf $$dir; mkdir -p $$dir; \
	echo "scan-flush-port: chains of $(SIMS_PORT_NETLIST)"; \
	$(call sims_trace,fhr_port,$$dir,$(SIMS_PORT_NETLIST)) | tee $$dir/trace.log; traced=$$?; \
	$(SIMS_FLAVOURS) $(SIMS_PORT_NETLIST) > $$dir/fhr_port.v; \
	echo "scan-flush-port: shifting in Poppy, $(SIMS_THREADS) threads"; \
	$(call sims_shift,fhr_scan_flush_port_tb,$$dir,$$dir/fhr_port.v,$$dir/shift.log); shifted=$$?; \
	if [ $$traced -ne 0 ] || [ $$shifted -ne 0 ] || ! grep -q '^SCAN FLUSH PASS' $$dir/shift.log; then \
	  echo "scan-flush-port: FAIL"; exit 1; fi; \
	echo "scan-flush-port: PASS"

# Scan flush of the top with the partition netlist in every copy
scan-flush-top:
	@set -o pipefail; $(sims_top_netlist); \
	dir=$(SIMS_BUILD)/scan_top; rm -rf $$dir; mkdir -p $$dir; \
	echo "scan-flush-top: chains of $(SIMS_TOP_USED) with $(SIMS_PORT_NETLIST)"; \
	$(call sims_trace,fhr_top,$$dir,$(SIMS_TOP_USED) $(SIMS_PORT_NETLIST)) | tee $$dir/trace.log; traced=$$?; \
	$(SIMS_FLAVOURS) $(SIMS_TOP_USED) > $$dir/fhr_top.v; \
	$(SIMS_FLAVOURS) $(SIMS_PORT_NETLIST) > $$dir/fhr_port.v; \
	echo "scan-flush-top: shifting in Poppy, $(SIMS_THREADS) threads"; \
	$(call sims_shift,fhr_scan_flush_top_tb,$$dir,$$dir/fhr_top.v $$dir/fhr_port.v,$$dir/shift.log); shifted=$$?; \
	if [ $$traced -ne 0 ] || [ $$shifted -ne 0 ] || ! grep -q '^SCAN FLUSH PASS' $$dir/shift.log; then \
	  echo "scan-flush-top: FAIL"; exit 1; fi; \
	echo "scan-flush-top: PASS"

# A cut and a swapped link in the partition, each against the intact trace
# Both the trace of the changed netlist and its shift must fail on chain 0.
scan-flush-port-bad:
	@set -o pipefail; $(call sims_inputs,$(SIMS_PORT_NETLIST)); \
	dir=$(SIMS_BUILD)/scan_port_bad; rm -rf $$dir; mkdir -p $$dir/intact; \
	$(call sims_trace,fhr_port,$$dir/intact,$(SIMS_PORT_NETLIST)) > $$dir/intact/trace.log || \
	  { echo "scan-flush-port-bad: the intact netlist does not trace"; exit 1; }; \
	for fault in cut swap; do \
	  echo "scan-flush-port-bad: $$fault, expected to fail"; \
	  mkdir -p $$dir/$$fault; \
	  python3 tests/cases/scan_link_fault.py --mode $$fault --top fhr_port --models $(SIMS_MODELS) \
	    --netlists $(SIMS_PORT_NETLIST) --target $(SIMS_PORT_NETLIST) --chain 0 --out $$dir/$$fault/fhr_port.v || exit 1; \
	  if $(call sims_trace,fhr_port,$$dir/$$fault,$$dir/$$fault/fhr_port.v) > $$dir/$$fault/trace.log; then \
	    echo "scan-flush-port-bad: $$fault passed the trace"; exit 1; fi; \
	  grep -e BROKEN -e 'on no chain' $$dir/$$fault/trace.log; \
	  $(SIMS_FLAVOURS) $$dir/$$fault/fhr_port.v > $$dir/$$fault/fhr_port_sim.v; \
	  if $(call sims_shift,fhr_scan_flush_port_tb,$$dir/intact,$$dir/$$fault/fhr_port_sim.v,$$dir/$$fault/shift.log) \
	    > /dev/null; then echo "scan-flush-port-bad: $$fault passed the shift"; exit 1; fi; \
	  grep -q '^scan-flush: chain 0, .*: FAIL' $$dir/$$fault/shift.log || \
	    { echo "scan-flush-port-bad: $$fault failed, but not on chain 0"; exit 1; }; \
	  grep -e '^scan-flush: chain 0' $$dir/$$fault/shift.log; \
	done; \
	echo "scan-flush-port-bad: every planted link failed"

# Two partition links swapped at the top (u_port5, chains 12 and 13)
scan-flush-top-bad:
	@set -o pipefail; $(sims_top_netlist); \
	dir=$(SIMS_BUILD)/scan_top_bad; rm -rf $$dir; mkdir -p $$dir/intact; \
	$(call sims_trace,fhr_top,$$dir/intact,$(SIMS_TOP_USED) $(SIMS_PORT_NETLIST)) > $$dir/intact/trace.log; \
	grep -q '^scan-chains: chain 12: [0-9]* flops' $$dir/intact/trace.log || \
	  { echo "scan-flush-top-bad: chain 12 of the intact netlist does not trace"; exit 1; }; \
	echo "scan-flush-top-bad: links into u_port5 swapped, expected to fail"; \
	python3 tests/cases/scan_link_fault.py --mode swap-pins --top fhr_top --models $(SIMS_MODELS) \
	  --netlists $(SIMS_TOP_USED) --target $(SIMS_TOP_USED) --instance u_port5 --pin scan_in \
	  --out $$dir/fhr_top.v || exit 1; \
	$(call sims_trace,fhr_top,$$dir,$$dir/fhr_top.v $(SIMS_PORT_NETLIST)) > $$dir/trace.log; \
	grep -q '^scan-chains: chain 12: BROKEN' $$dir/trace.log || \
	  { echo "scan-flush-top-bad: the trace passed chain 12"; exit 1; }; \
	grep -e 'chain 1[23]: BROKEN' $$dir/trace.log; \
	$(SIMS_FLAVOURS) $$dir/fhr_top.v > $$dir/fhr_top_sim.v; \
	$(SIMS_FLAVOURS) $(SIMS_PORT_NETLIST) > $$dir/fhr_port_sim.v; \
	$(call sims_shift,fhr_scan_flush_top_tb,$$dir/intact,$$dir/fhr_top_sim.v $$dir/fhr_port_sim.v,$$dir/shift.log) \
	  > /dev/null; \
	grep -q '^scan-flush: chain 12, .*: FAIL' $$dir/shift.log || \
	  { echo "scan-flush-top-bad: the shift passed chain 12"; exit 1; }; \
	grep -e '^scan-flush: chain 1[23]' $$dir/shift.log; \
	echo "scan-flush-top-bad: the swapped links failed"

# Four-state reset of the top RTL ($1 extra plusargs, $2 log, $3 RTL files)
define sims_xprop
$(SIMS_POPPY) $(3) sim/fakeram7_256x256.sv $(SIMS_CELL_MODELS) $(SIMS_XPROP_FILES) \
  --top fhr_xprop_top_tb $(1) > $(2) 2>&1
endef

xprop-top:
	@dir=$(SIMS_BUILD)/xprop; rm -rf $$dir; mkdir -p $$dir; failed=0; \
	for seed in $(SIMS_XPROP_SEEDS); do \
	  echo "xprop-top: seed $$seed, Poppy four-state, $(SIMS_THREADS) threads"; \
	  $(call sims_xprop,--seed $$seed +seed=$$seed,$$dir/seed$$seed.log,$(SIMS_RTL)); status=$$?; \
	  grep -e '^xprop: .* ns ' -e 'unknown in' -e 'samples' -e '^ERROR' -e 'XPROP' $$dir/seed$$seed.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^XPROP PASS' $$dir/seed$$seed.log; then failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "xprop-top: PASS" || { echo "xprop-top: FAIL"; exit 1; }

# A port reset held off, and a copy of the RTL with one register out of reset
SIMS_UNRESET_RTL = $(patsubst rtl/port/fhr_egress.sv,$(SIMS_BUILD)/xprop_bad/fhr_egress.sv,$(SIMS_RTL))

xprop-top-bad:
	@dir=$(SIMS_BUILD)/xprop_bad; rm -rf $$dir; mkdir -p $$dir; \
	echo "xprop-top-bad: port_rst_n_3 held off, expected to fail"; \
	if $(call sims_xprop,--seed $(SIMS_SEED) +seed=$(SIMS_SEED) +hold_reset=port3,$$dir/held.log,$(SIMS_RTL)); then \
	  echo "xprop-top-bad: the held reset passed"; exit 1; fi; \
	grep -q 'port 3 egress_tvalid unknown in' $$dir/held.log || \
	  { echo "xprop-top-bad: egress3_tvalid stayed known"; exit 1; }; \
	grep -e 'port 3 egress_tvalid unknown in' -e '^ERROR' $$dir/held.log; \
	echo "xprop-top-bad: in_frame of fhr_egress without reset, expected to fail"; \
	python3 tests/cases/unreset_register.py rtl/port/fhr_egress.sv in_frame $$dir/fhr_egress.sv || exit 1; \
	if $(call sims_xprop,--seed $(SIMS_SEED) +seed=$(SIMS_SEED),$$dir/unreset.log,$(SIMS_UNRESET_RTL)); then \
	  echo "xprop-top-bad: the unreset register passed"; exit 1; fi; \
	grep -q 'egress_tvalid unknown in' $$dir/unreset.log || \
	  { echo "xprop-top-bad: egress_tvalid stayed known"; exit 1; }; \
	grep -e 'egress_tvalid unknown in' -e '^ERROR' $$dir/unreset.log; \
	echo "xprop-top-bad: both planted faults failed"

# Rate switching under traffic on port 0 ($1 extra plusargs, $2 log, $3 RTL files)
define sims_rate
$(SIMS_POPPY) $(3) sim/fakeram7_256x256.sv $(SIMS_CELL_MODELS) $(SIMS_RATE_FILES) \
  --top fhr_rate_switch_tb $(1) > $(2) 2>&1
endef

rate-switch:
	@dir=$(SIMS_BUILD)/rate; rm -rf $$dir; mkdir -p $$dir; failed=0; \
	for seed in $(SIMS_RATE_SEEDS); do \
	  echo "rate-switch: seed $$seed, Poppy, $(SIMS_THREADS) threads"; \
	  $(call sims_rate,--seed $$seed +seed=$$seed,$$dir/seed$$seed.log,$(SIMS_RTL)); status=$$?; \
	  grep -e '^rate-switch' -e '^ERROR' -e 'RATE SWITCH' $$dir/seed$$seed.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^RATE SWITCH PASS' $$dir/seed$$seed.log; then failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "rate-switch: PASS" || { echo "rate-switch: FAIL"; exit 1; }

# The same bench on a mux that switches without synchronizing
SIMS_UNSYNCHRONIZED_RTL = $(patsubst rtl/common/fhr_clock_mux_rate.sv,$(SIMS_BUILD)/rate_bad/fhr_clock_mux_rate.sv,$(SIMS_RTL))

rate-switch-bad:
	@dir=$(SIMS_BUILD)/rate_bad; rm -rf $$dir; mkdir -p $$dir; \
	echo "rate-switch-bad: unsynchronized rate mux, expected to fail"; \
	python3 tests/cases/unsynchronized_rate_mux.py rtl/common/fhr_clock_mux_rate.sv $$dir/fhr_clock_mux_rate.sv || exit 1; \
	if $(call sims_rate,--seed $(SIMS_SEED) +seed=$(SIMS_SEED),$$dir/run.log,$(SIMS_UNSYNCHRONIZED_RTL)); then \
	  echo "rate-switch-bad: the unsynchronized mux passed"; exit 1; fi; \
	grep -q 'shorter than' $$dir/run.log || { echo "rate-switch-bad: failed, but with no short pulse"; exit 1; }; \
	grep -e 'shorter than' -e 'short pulses' -e '^ERROR' $$dir/run.log | head -8; \
	echo "rate-switch-bad: the unsynchronized mux failed"

# Rate switching under traffic on every port ($1 extra options, $2 log, $3 design files)
define sims_rate_all
$(SIMS_POPPY) $(3) sim/fakeram7_256x256.sv $(SIMS_CELL_MODELS) $(SIMS_RATE_ALL_FILES) \
  --top fhr_rate_switch_all_tb +switches=$(SIMS_RATE_SWITCHES) $(1) > $(2) 2>&1
endef

# Every seed, then the table of all ($1 target, $2 folder, $3 seeds, $4 extra options, $5 design files,
# $6 table options)
# Each seed runs to its end even where an earlier one failed, and the table
# is written from whatever logs there are.
define sims_rate_seeds
failed=0; logs=""; \
for seed in $(3); do \
  echo "$(1): seed $$seed, $(SIMS_RATE_SWITCHES) switches a port, Poppy, $(SIMS_THREADS) threads"; \
  start=$$(date +%s); \
  $(call sims_rate_all,--seed $$seed +seed=$$seed $(4),$(2)/seed$$seed.log,$(5)); status=$$?; \
  grep -e '^rate-switch: port [0-7]:' -e 'shorter than' -e 'is unknown' -e 'expected .* for' -e 'frame [0-9]*:' \
    -e 'not settled' -e '^ERROR' -e '^RATE SWITCH' $(2)/seed$$seed.log | head -40; \
  echo "$(1): seed $$seed took $$(( $$(date +%s) - start )) s"; \
  if [ $$status -ne 0 ] || ! grep -q '^RATE SWITCH PASS' $(2)/seed$$seed.log; then failed=1; fi; \
  logs="$$logs $(2)/seed$$seed.log"; \
done; \
echo "$(1): table of seeds $(strip $(3)) in $(2)/table.rst"; \
python3 tests/sims/rate_switch_table.py --out $(2)/table.rst $(6) $$logs > $(2)/table.log 2>&1 || failed=1; \
grep '^rate-table:' $(2)/table.log | head -40
endef

# Every port of the top RTL, with the mux outputs watched as well
rate-switch-all:
	@dir=$(SIMS_BUILD)/rate_all; rm -rf $$dir; mkdir -p $$dir; \
	$(call sims_rate_seeds,rate-switch-all,$$dir,$(SIMS_RATE_ALL_SEEDS),-D RATE_MUX_WATCH,$(SIMS_RTL)); \
	[ $$failed -eq 0 ] && echo "rate-switch-all: PASS" || { echo "rate-switch-all: FAIL"; exit 1; }

# Every port of the final netlists, watched at egressN_clk
rate-switch-final:
	@$(sims_top_netlist); \
	dir=$(SIMS_BUILD)/rate_final; rm -rf $$dir; mkdir -p $$dir; \
	echo "rate-switch-final: $(SIMS_TOP_USED) with $(SIMS_PORT_NETLIST)"; \
	$(SIMS_FLAVOURS) $(SIMS_TOP_USED) > $$dir/fhr_top.v; \
	$(SIMS_FLAVOURS) $(SIMS_PORT_NETLIST) > $$dir/fhr_port.v; \
	$(call sims_rate_seeds,rate-switch-final,$$dir,$(SIMS_FINAL_RATE_SEEDS),,$$dir/fhr_top.v $$dir/fhr_port.v); \
	[ $$failed -eq 0 ] && echo "rate-switch-final: PASS" || { echo "rate-switch-final: FAIL"; exit 1; }

# The bench of every port on the mux that switches without synchronizing
SIMS_UNSYNCHRONIZED_ALL_RTL = $(patsubst rtl/common/fhr_clock_mux_rate.sv,$(SIMS_BUILD)/rate_all_bad/fhr_clock_mux_rate.sv,$(SIMS_RTL))

rate-switch-all-bad:
	@dir=$(SIMS_BUILD)/rate_all_bad; rm -rf $$dir; mkdir -p $$dir; \
	echo "rate-switch-all-bad: unsynchronized rate mux on every port, expected to fail"; \
	python3 tests/cases/unsynchronized_rate_mux.py rtl/common/fhr_clock_mux_rate.sv $$dir/fhr_clock_mux_rate.sv || exit 1; \
	log=$$dir/seed$(SIMS_SEED).log; \
	if $(call sims_rate_all,-D RATE_MUX_WATCH --seed $(SIMS_SEED) +seed=$(SIMS_SEED),$$log,$(SIMS_UNSYNCHRONIZED_ALL_RTL)); then \
	  echo "rate-switch-all-bad: the unsynchronized mux passed"; exit 1; fi; \
	grep -q 'shorter than' $$log || { echo "rate-switch-all-bad: failed, but with no short pulse"; exit 1; }; \
	grep -q 'in a switch, shorter than its steady phase' $$log || \
	  { echo "rate-switch-all-bad: no switch pulse was found shorter than the clock's own phases"; exit 1; }; \
	grep -e 'shorter than' -e '^ERROR' $$log | head -8; \
	grep 'in a switch, shorter than its steady phase' $$log | head -4; \
	if python3 tests/sims/rate_switch_table.py --out $$dir/table.rst $$log > $$dir/table.log 2>&1; then \
	  echo "rate-switch-all-bad: the table passed the failed run"; exit 1; fi; \
	grep -e 'failed$$' -e 'pulse of' $$dir/table.log | head -4; \
	echo "rate-switch-all-bad: the unsynchronized mux failed, and so did its table"

# Rate switching with the delays of one corner
SIMS_SDF_RATE_SEEDS ?= 1 2 3 4 5 6 7 8
SIMS_SDF_THREADS ?= 3
SIMS_SDF_MIN_INSERTION ?= 0.1
SIMS_SDF_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_PORT_SPEF)
SIMS_SDF_SCOPE := fhr_rate_switch_all_tb.dut
SIMS_SDF_CORNER = slow
SIMS_SDF_BUILD = $(SIMS_BUILD)/rate_sdf
SIMS_SDF = $(SIMS_SDF_BUILD)/fhr_top_$(SIMS_SDF_CORNER).sdf
rate-switch-sdf-fast: SIMS_SDF_CORNER = fast
rate-switch-sdf-fast: SIMS_SDF_BUILD = $(SIMS_BUILD)/rate_sdf_fast

# The SDF names cells by flavour, and the simulator skips a cell whose
# CELLTYPE differs from its model, so the copy read names the RVT twin.
SIMS_SDF_FLAVOURS := sed -E 's/^(  \(CELLTYPE "[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)"\)$$/\1R")/'

# Every delayed target times the cells by their specify blocks, the SRAM
# model by its own (FHR_SRAM_TIMING) and the bench's ports by their budgets
# (TIMED_INTERFACES), and adds the watch of each egress clock's insertion.
# Poppy would otherwise time the SRAM model at its pins as a macro shell,
# which leaves the model's own specify block unused.
SIMS_SDF_TARGETS := rate-switch-sdf rate-switch-sdf-fast rate-switch-sdf-bad
$(SIMS_SDF_TARGETS): SIMS_THREADS = $(SIMS_SDF_THREADS)
$(SIMS_SDF_TARGETS): SIMS_POPPY = poppy sim --threads $(SIMS_THREADS) --build-threads $(SIMS_THREADS) -sdf_macro none
$(SIMS_SDF_TARGETS): SIMS_RATE_ALL_FILES += tests/sims/fhr_rate_insertion_watch.sv
SIMS_SDF_OPTIONS := -D TIMED_INTERFACES -D FHR_SRAM_TIMING --top fhr_rate_insertion_watch

# SDF of the final netlists, written again whenever an input is newer
define sims_sdf_write
$(call sims_inputs,$(SIMS_SDF_INPUTS)); \
if [ ! -s $(SIMS_SDF) ] || [ -n "$$(find $(SIMS_SDF_INPUTS) flow/handoff/sdf.tcl -newer $(SIMS_SDF))" ]; then \
  mkdir -p $(SIMS_SDF_BUILD); \
  echo "$@: writing $(SIMS_SDF), func25 $(SIMS_SDF_CORNER), laypnr, $(SIMS_SDF_THREADS) threads"; \
  MODE=func25 CORNER=$(SIMS_SDF_CORNER) THREADS=$(SIMS_SDF_THREADS) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
    PORT_NETLIST=$(CHECK_PORT_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) PORT_SPEF=$(CHECK_PORT_SPEF) SDF_FILE=$(SIMS_SDF) \
    laypnr -threads $(SIMS_SDF_THREADS) -exit flow/handoff/sdf.tcl > $(SIMS_SDF_BUILD)/sdf.log 2>&1 \
    || { rm -f $(SIMS_SDF); tail -20 $(SIMS_SDF_BUILD)/sdf.log; exit 1; }; \
fi; \
grep -e '^flat:' -e '^sdf:' $(SIMS_SDF_BUILD)/sdf.log
endef

# Both netlists with RVT names ($1 folder)
define sims_sdf_netlists
$(SIMS_FLAVOURS) $(CHECK_TOP_NETLIST) > $(1)/fhr_top.v; \
$(SIMS_FLAVOURS) $(CHECK_PORT_NETLIST) > $(1)/fhr_port.v
endef

# Annotation of every seed ($1 target, $2 logs)
# A seed fails where a cell of the SDF is not in the design, its CELLTYPE
# differs from the model, or a path or timing check of a cell stays without
# its delay. The SRAM model is a cell of the SDF too.
define sims_sdf_applied
for log in $(2); do \
  grep -q '^\[sdf\] .* cells \([0-9]*\)/\1 matched (0 not found, 0 CELLTYPE mismatch); IOPATH \([0-9]*\) (\2 applied);.* TIMINGCHECK \([0-9]*\) (\3 applied)' $$log || \
    { echo "$(1): $$log: the SDF was not applied to every cell, path and check"; failed=1; }; \
done
endef

# Insertion of every egress clock ($1 target, $2 logs)
# A seed fails where an egress clock follows its port clock by less than
# SIMS_SDF_MIN_INSERTION (ns), as it would in a netlist without delays.
define sims_sdf_insertion
for log in $(2); do \
  awk -v least=$(SIMS_SDF_MIN_INSERTION) -v target=$(1) -v file=$$log \
    '/^rate-insertion: port/ { ports++; if ($$7 < least || $$12 == 0) short++ } \
     END { if (ports != 8) { printf "%s: %s: insertion of %d of 8 ports reported\n", target, file, ports; exit 1 } \
           if (short > 0) { printf "%s: %s: %d of 8 ports follow by less than %s ns\n", target, file, short, least; exit 1 } }' \
    $$log || failed=1; \
done
endef

# Every port of the final netlists with the delays of SIMS_SDF_CORNER
# The bench starts the ingest from the mean core_clk arrival that the router
# reports beside the SDF. The pulse limit of 1.280 ns has a verdict of its
# own, since every egress clock's low phase is shorter in steady state; the
# target still fails on it, as the listed miss sims/rate-switch-sdf.
define sims_sdf_run
@$(sims_sdf_write); \
dir=$(SIMS_SDF_BUILD); rm -f $$dir/seed*.log $$dir/tchk_seed*.txt $$dir/table.*; \
arrival=$$(awk '/^sdf: core_clk mean arrival [0-9.]+ ps/ { printf "%.0f", $$5 }' $$dir/sdf.log); \
[ -n "$$arrival" ] || { echo "$@: $$dir/sdf.log gives no core_clk arrival"; exit 1; }; \
echo "$@: $(CHECK_TOP_NETLIST) with $(CHECK_PORT_NETLIST), $(SIMS_SDF_CORNER) corner, ingest from $$arrival ps"; \
$(call sims_sdf_netlists,$$dir); \
sdf=$$dir/fhr_top_$(SIMS_SDF_CORNER)_rvt.sdf; \
echo "$@: CELLTYPE of every LVT and SLVT cell renamed to RVT in $$sdf"; \
$(SIMS_SDF_FLAVOURS) $(SIMS_SDF) > $$sdf; \
$(call sims_rate_seeds,$@,$$dir,$(SIMS_SDF_RATE_SEEDS),$(SIMS_SDF_OPTIONS) +core_arrival_ps=$$arrival \
  -sdf max:$(SIMS_SDF_SCOPE)=$$sdf -tchk_report $$dir/tchk_seed$$seed.txt,$$dir/fhr_top.v $$dir/fhr_port.v,--pulse-limit-apart); \
grep -h -e '^\[sdf\]' -e '^\[tchk\]' -e '^rate-insertion:' $$logs | cut -c1-400; \
$(call sims_sdf_applied,$@,$$logs); \
$(call sims_sdf_insertion,$@,$$logs); \
limit=PASS; \
for log in $$logs; do grep -q '^PULSE LIMIT PASS' $$log || limit=FAIL; done; \
echo "$@: switching, beats and delays, seeds $(strip $(SIMS_SDF_RATE_SEEDS)): $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; \
echo "$@: pulse limit of 1.280 ns: $$limit"; \
[ $$failed -eq 0 ] && [ $$limit = PASS ] && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }
endef

rate-switch-sdf:
	$(sims_sdf_run)

rate-switch-sdf-fast:
	$(sims_sdf_run)

# The same bench with no SDF and with the SRAM model untimed, where every
# delay is zero
rate-switch-sdf-bad:
	@$(call sims_inputs,$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)); \
	dir=$(SIMS_SDF_BUILD)/bad; rm -rf $$dir; mkdir -p $$dir; \
	echo "rate-switch-sdf-bad: specify blocks without an SDF, expected to fail"; \
	$(call sims_sdf_netlists,$$dir); \
	log=$$dir/seed$(SIMS_SEED).log; failed=0; \
	$(call sims_rate_all,-D TIMED_INTERFACES --top fhr_rate_insertion_watch +core_arrival_ps=0 --seed $(SIMS_SEED) \
	  +seed=$(SIMS_SEED),$$log,$$dir/fhr_top.v $$dir/fhr_port.v); \
	grep -e '^rate-insertion:' -e '^RATE SWITCH' $$log; \
	$(call sims_sdf_insertion,rate-switch-sdf-bad,$$log); \
	[ $$failed -ne 0 ] || { echo "rate-switch-sdf-bad: the run without delays passed"; exit 1; }; \
	echo "rate-switch-sdf-bad: the run without delays failed"

# RATE_SELECT and the rate of every port through the core and port resets,
# alone, together, staggered and overlapping
# The random seeds
# start every partition from a random state instead of unknowns.
SIMS_RESET_RATE_SEEDS ?= 1 2
SIMS_RESET_RATE_RANDOM_SEEDS ?= 3
SIMS_RESET_RATE_NETLIST_SEEDS ?= 1
SIMS_RESET_RATE_ARGS ?=
SIMS_RESET_RATE_FILES := tests/sims/fhr_sim_ingest.sv tests/sims/fhr_rate_clock_watch.sv tests/sims/fhr_reset_rate_tb.sv
SIMS_OLD_CLEAR := tests/cases/old_rate_clear.patch
SIMS_OLD_CLEAR_FILE := rtl/port/fhr_port_regs.sv

.PHONY: reset-rate reset-rate-bad reset-rate-netlist reset-rate-bad-clear

# One seed ($1 label, $2 log, $3 design files, $4 options)
# Every case line is in the log. Only failing lines and the verdict of each
# seed are printed.
define sims_reset_rate
start=$$(date +%s); \
$(SIMS_POPPY) $(3) sim/fakeram7_256x256.sv $(SIMS_CELL_MODELS) $(SIMS_RESET_RATE_FILES) \
  --top fhr_reset_rate_tb $(4) $(SIMS_RESET_RATE_ARGS) > $(2) 2>&1; status=$$?; \
grep -e '^reset-rate: [0-9.]* ns rule cases' -e 'FAIL$$' -e 'expected' -e 'never arrived' -e 'not the expected' \
  -e 'arrived again' -e 'shorter than' -e 'is unknown' -e 'no frame on air' -e '^ERROR' $(2) | grep -v 'PASS$$' | head -40; \
grep -e '^reset-rate: [0-9]* rule cases' -e '^RESET RATE [A-Z]*$$' $(2); \
echo "$(1): $$(grep -c '^RESET RATE .* PASS$$' $(2)) cases passed, $$(grep -c '^RESET RATE .* FAIL$$' $(2)) failed, $$(( $$(date +%s) - start )) s"; \
if [ $$status -ne 0 ] || ! grep -q '^RESET RATE PASS' $(2); then failed=1; fi
endef

reset-rate:
	@dir=$(SIMS_BUILD)/reset_rate; rm -rf $$dir; mkdir -p $$dir; failed=0; \
	for seed in $(SIMS_RESET_RATE_SEEDS); do \
	  echo "reset-rate: seed $$seed, four states, Poppy, $(SIMS_THREADS) threads"; \
	  $(call sims_reset_rate,reset-rate: seed $$seed,$$dir/seed$$seed.log,$(SIMS_RTL),--seed $$seed +seed=$$seed); \
	done; \
	for seed in $(SIMS_RESET_RATE_RANDOM_SEEDS); do \
	  echo "reset-rate: seed $$seed, every partition from a random state, Poppy, $(SIMS_THREADS) threads"; \
	  $(call sims_reset_rate,reset-rate: seed $$seed from a random state,$$dir/random$$seed.log,$(SIMS_RTL),\
	    --seed $$seed +seed=$$seed --two-state=random:$$seed --two-state-module fhr_port); \
	done; \
	[ $$failed -eq 0 ] && echo "reset-rate: PASS" || { echo "reset-rate: FAIL"; exit 1; }

# The same bench on the final netlists, taken as rate-switch-final takes them
reset-rate-netlist:
	@$(sims_top_netlist); \
	dir=$(SIMS_BUILD)/reset_rate_netlist; rm -rf $$dir; mkdir -p $$dir; failed=0; \
	echo "reset-rate-netlist: $(SIMS_TOP_USED) with $(SIMS_PORT_NETLIST)"; \
	$(SIMS_FLAVOURS) $(SIMS_TOP_USED) > $$dir/fhr_top.v; \
	$(SIMS_FLAVOURS) $(SIMS_PORT_NETLIST) > $$dir/fhr_port.v; \
	for seed in $(SIMS_RESET_RATE_NETLIST_SEEDS); do \
	  echo "reset-rate-netlist: seed $$seed, four states, Poppy, $(SIMS_THREADS) threads"; \
	  $(call sims_reset_rate,reset-rate-netlist: seed $$seed,$$dir/seed$$seed.log,$$dir/fhr_top.v $$dir/fhr_port.v,\
	    --seed $$seed +seed=$$seed); \
	done; \
	[ $$failed -eq 0 ] && echo "reset-rate-netlist: PASS" || { echo "reset-rate-netlist: FAIL"; exit 1; }

# The bench on the RTL with the planted clear of release 1.1, by which a port
# reset alone returns RATE_SELECT to 25G, expected to fail on it
reset-rate-bad-clear:
	@dir=$(SIMS_BUILD)/reset_rate_bad_clear; rm -rf $$dir; mkdir -p $$dir/rtl; failed=0; log=$$dir/seed$(SIMS_SEED).log; \
	echo "reset-rate-bad-clear: the RTL with $(SIMS_OLD_CLEAR), seed $(SIMS_SEED), expected to fail"; \
	patch -s -p1 -o - $(SIMS_OLD_CLEAR_FILE) < $(SIMS_OLD_CLEAR) > $$dir/rtl/$(notdir $(SIMS_OLD_CLEAR_FILE)) \
	  || { echo "reset-rate-bad-clear: $(SIMS_OLD_CLEAR) does not apply"; exit 1; }; \
	cmp -s $$dir/rtl/$(notdir $(SIMS_OLD_CLEAR_FILE)) $(SIMS_OLD_CLEAR_FILE) \
	  && { echo "reset-rate-bad-clear: the patch changed nothing"; exit 1; }; \
	rtl="$(patsubst $(SIMS_OLD_CLEAR_FILE),$$dir/rtl/$(notdir $(SIMS_OLD_CLEAR_FILE)),$(SIMS_RTL))"; \
	$(call sims_reset_rate,reset-rate-bad-clear: seed $(SIMS_SEED),$$log,$$rtl,--seed $(SIMS_SEED) +seed=$(SIMS_SEED)); \
	[ $$failed -ne 0 ] || { echo "reset-rate-bad-clear: the planted clear passed"; exit 1; }; \
	grep -q '^reset-rate: port resets alone, round 1: port 3 RATE_SELECT reads 0, expected 1' $$log || \
	  { echo "reset-rate-bad-clear: failed, but not on the port reset of port 3"; exit 1; }; \
	echo "reset-rate-bad-clear: the planted clear failed on the port reset"

# The core reset case without the configuration written again, whose sections
# are then discarded at the ingest
reset-rate-bad:
	@dir=$(SIMS_BUILD)/reset_rate_bad; rm -rf $$dir; mkdir -p $$dir; log=$$dir/seed$(SIMS_SEED).log; \
	echo "reset-rate-bad: no configuration after the core reset, expected to fail"; \
	$(SIMS_POPPY) $(SIMS_RTL) sim/fakeram7_256x256.sv $(SIMS_CELL_MODELS) $(SIMS_RESET_RATE_FILES) \
	  --top fhr_reset_rate_tb --seed $(SIMS_SEED) +seed=$(SIMS_SEED) +no_reconfigure > $$log 2>&1; \
	grep -e '^reset-rate: core_rst_n: ' -e '^RESET RATE core_rst_n' -e '^RESET RATE [A-Z]*$$' $$log; \
	grep -q '^reset-rate: core_rst_n: 0 of 3 sections .*: FAIL' $$log || \
	  { echo "reset-rate-bad: the traffic check of the core reset did not fail"; exit 1; }; \
	echo "reset-rate-bad: the core reset without configuration failed"
