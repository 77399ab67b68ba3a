# Layout, clock and flat timing checks of the routed levels

CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_LOGS := $(CHECKS_BUILD)/logs
CHECKS_THREADS ?= 4
CHECKS_MODES := func25 func10 shift
CHECKS_CORNERS := slow fast

# Final layouts of both levels
CHECK_PORT_DEF ?= $(PORT_BUILD)/6_final.def
CHECK_PORT_SCAN_DEF ?= $(PORT_BUILD)/3_1_scan.def
CHECK_PORT_SPEF ?= $(PORT_BUILD)/5_3_fill.spef
CHECK_TOP_DEF ?= $(TOP_BUILD)/6_final.def
CHECK_TOP_SPEF ?= $(TOP_BUILD)/5_5_trim.spef
CHECK_TOP_PORT_LEF ?= $(TOP_BUILD)/views/fhr_port.lef
CHECK_PORT_NETLIST ?= $(CHECKS_BUILD)/fhr_port_final.v
CHECK_TOP_NETLIST ?= $(CHECKS_BUILD)/fhr_top_final.v

# Limits
CHECK_SLVT_LIMIT := 0.28
CHECK_UTILIZATION := 0.58
CHECK_UTILIZATION_TOLERANCE := 0.005
CHECK_CHANNEL_LIMIT := 12

CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECK_SRAM_LEF := $(CHECK_PLATFORM)/lef/fakeram7_256x256.lef
CHECK_SRAM_LIB := $(CHECK_PLATFORM)/lib/NLDM/fakeram7_256x256.lib

CHECK_LAYOUT := python3 scripts/check_layout.py --slvt-limit $(CHECK_SLVT_LIMIT) --rail-layers M1 M2
CHECK_PORT_LAYOUT := $(CHECK_LAYOUT) --level port --top-layer M6 --strap-layers M5 M6 \
  --utilization $(CHECK_UTILIZATION) --utilization-tolerance $(CHECK_UTILIZATION_TOLERANCE) --lef $(CHECK_CELL_LEFS)
CHECK_TOP_LAYOUT := $(CHECK_LAYOUT) --level top --top-layer M7 --strap-layers M5 M6 M7 \
  --channel-limit $(CHECK_CHANNEL_LIMIT) --lef $(CHECK_CELL_LEFS) $(CHECK_SRAM_LEF)

CHECK_FLAT_ENV = THREADS=$(CHECKS_THREADS) TOP_NETLIST=$(CHECK_TOP_NETLIST) PORT_NETLIST=$(CHECK_PORT_NETLIST) \
  TOP_SPEF=$(CHECK_TOP_SPEF) PORT_SPEF=$(CHECK_PORT_SPEF)
CHECK_PORT_CLOCK_ENV = THREADS=$(CHECKS_THREADS) PORT_DEF=$(CHECK_PORT_DEF) PORT_SPEF=$(CHECK_PORT_SPEF)

CHECK_BAD := $(CHECKS_BUILD)/bad
CHECK_SCALE_NET := python3 tests/cases/scale_spef_net.py
CHECK_WIDEN_DIE := python3 tests/cases/widen_def_die.py

.PHONY: check-layout-port check-layout-top clocks-port clocks-top flat-top
.PHONY: check-layout-port-bad check-layout-top-bad clocks-port-bad clocks-top-bad flat-top-bad

# SLVT share, utilization and layers of the partition
check-layout-port: $(CHECK_PORT_DEF) $(CHECK_PORT_SCAN_DEF)
	$(CHECK_PORT_LAYOUT) --def $(CHECK_PORT_DEF) --scan-def $(CHECK_PORT_SCAN_DEF)

# SLVT share, channels and layers of the top
check-layout-top: $(CHECK_TOP_DEF) $(CHECK_TOP_PORT_LEF)
	$(CHECK_TOP_LAYOUT) $(CHECK_TOP_PORT_LEF) --def $(CHECK_TOP_DEF)

# Netlists of the final layouts for the flat session
$(CHECK_PORT_NETLIST): $(CHECK_PORT_DEF) flow/checks/flat_timing.tcl
	@mkdir -p $(dir $@) $(CHECKS_LOGS)
	@echo "netlist: $< as Verilog, laypnr"
	CHECK_STEP=netlist THREADS=$(CHECKS_THREADS) EXTRA_LEFS= LAYOUT_DEF=$< NETLIST=$@ \
	  laypnr -exit flow/checks/flat_timing.tcl > $(CHECKS_LOGS)/netlist_port.log 2>&1 \
	  || { tail -20 $(CHECKS_LOGS)/netlist_port.log; exit 1; }
	@grep -h "^flat:" $(CHECKS_LOGS)/netlist_port.log

$(CHECK_TOP_NETLIST): $(CHECK_TOP_DEF) $(CHECK_TOP_PORT_LEF) flow/checks/flat_timing.tcl
	@mkdir -p $(dir $@) $(CHECKS_LOGS)
	@echo "netlist: $< as Verilog, laypnr"
	CHECK_STEP=netlist THREADS=$(CHECKS_THREADS) EXTRA_LEFS="$(CHECK_SRAM_LEF) $(CHECK_TOP_PORT_LEF)" \
	  LAYOUT_DEF=$< NETLIST=$@ laypnr -exit flow/checks/flat_timing.tcl > $(CHECKS_LOGS)/netlist_top.log 2>&1 \
	  || { tail -20 $(CHECKS_LOGS)/netlist_top.log; exit 1; }
	@grep -h "^flat:" $(CHECKS_LOGS)/netlist_top.log

# Wires of an unrouted top estimated from placement
# Give CHECK_TOP_SPEF this file to try the clock and flat checks on a placed
# top with its trees. The figures are then estimates.
$(CHECKS_BUILD)/fhr_top_estimated.spef: $(CHECK_TOP_DEF) $(CHECK_TOP_PORT_LEF) flow/checks/flat_timing.tcl
	@mkdir -p $(dir $@) $(CHECKS_LOGS)
	CHECK_STEP=netlist THREADS=$(CHECKS_THREADS) EXTRA_LEFS="$(CHECK_SRAM_LEF) $(CHECK_TOP_PORT_LEF)" \
	  EXTRA_LIBS="$(CHECK_SRAM_LIB) $(dir $(CHECK_TOP_PORT_LEF))fhr_port_slow.lib" LAYOUT_DEF=$< \
	  NETLIST=$(CHECKS_BUILD)/fhr_top_estimated.v ESTIMATE_SPEF=$@ \
	  laypnr -exit flow/checks/flat_timing.tcl > $(CHECKS_LOGS)/estimate_top.log 2>&1 \
	  || { tail -20 $(CHECKS_LOGS)/estimate_top.log; exit 1; }
	@grep -h "^flat:" $(CHECKS_LOGS)/estimate_top.log

# Clock trees of the partition, every mode at both corners
clocks-port: $(CHECK_PORT_DEF) $(CHECK_PORT_SPEF)
	@mkdir -p $(CHECKS_LOGS)
	@failed=0; for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
	  log=$(CHECKS_LOGS)/clocks_port_$${mode}_$$corner.log; \
	  echo "clocks-port: $$mode at the $$corner corner, laypnr, $(CHECKS_THREADS) threads"; \
	  LEVEL=port MODE=$$mode CORNER=$$corner $(CHECK_PORT_CLOCK_ENV) \
	    laypnr -exit flow/checks/clock_report.tcl > $$log 2>&1; status=$$?; \
	  grep -h -e "^clocks:" -e "^Error" $$log; \
	  [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; done; \
	[ $$failed -eq 0 ] || { echo "clocks-port: $$failed sessions failed"; exit 1; }

# Clock trees of the top with its partitions, every mode at both corners
clocks-top: $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_PORT_SPEF)
	@mkdir -p $(CHECKS_LOGS)
	@failed=0; for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
	  log=$(CHECKS_LOGS)/clocks_top_$${mode}_$$corner.log; \
	  echo "clocks-top: $$mode at the $$corner corner, laypnr, $(CHECKS_THREADS) threads"; \
	  LEVEL=top MODE=$$mode CORNER=$$corner $(CHECK_FLAT_ENV) \
	    laypnr -exit flow/checks/clock_report.tcl > $$log 2>&1; status=$$?; \
	  grep -h -e "^clocks:" -e "^Error" $$log; \
	  [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; done; \
	[ $$failed -eq 0 ] || { echo "clocks-top: $$failed sessions failed"; exit 1; }

# Flat timing of the top over its partitions, every mode at both corners
flat-top: $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_PORT_SPEF)
	@mkdir -p $(CHECKS_LOGS)
	@failed=0; for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
	  log=$(CHECKS_LOGS)/flat_$${mode}_$$corner.log; \
	  echo "flat-top: $$mode at the $$corner corner, laypnr, $(CHECKS_THREADS) threads"; \
	  MODE=$$mode CORNER=$$corner REPORT_DIR=$(CHECKS_BUILD)/reports $(CHECK_FLAT_ENV) \
	    laypnr -exit flow/checks/flat_timing.tcl > $$log 2>&1; status=$$?; \
	  grep -h -e "^flat:" -e "^Error" $$log; \
	  [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; done; \
	[ $$failed -eq 0 ] || { echo "flat-top: $$failed sessions failed"; exit 1; }

# Planted faults that each check must catch
# The partition's bad layout has 60% SLVT cells, a 63% core, a signal wire and
# a supply pin on M7 and a strap on M3 in place of M5. The top's has a 24 um
# channel between partitions, a 20 um ring channel, a signal wire on M8, a
# strap on M8 and half its cells SLVT.
check-layout-port-bad:
	@mkdir -p $(CHECKS_LOGS)
	@log=$(CHECKS_LOGS)/check_layout_port_bad.log; \
	if $(CHECK_PORT_LAYOUT) --def tests/cases/fhr_port_bad_layout.def \
	  --scan-def tests/cases/fhr_port_bad_layout.def > $$log; then \
	  cat $$log; echo "check-layout-port-bad: the bad case passed"; exit 1; \
	fi; \
	cat $$log; \
	for check in "SLVT share" "utilization at the floorplan" "signal layers" "pin layers" "supply straps"; do \
	  grep -q "FAIL $$check:" $$log || { echo "check-layout-port-bad: '$$check' did not fail"; exit 1; }; \
	done; \
	echo "check-layout-port-bad: the bad case failed as planted"

# After the top's bad layout, a copy of its final layout with the die made
# wider to the east must fail the end bays and no other channel group. The
# good layout's own end bays may be just over the limit, so the planted bay is
# told from them by its width.
CHECK_WIDE_BAY := 40

check-layout-top-bad: $(CHECK_TOP_DEF) $(CHECK_TOP_PORT_LEF)
	@mkdir -p $(CHECK_BAD) $(CHECKS_LOGS)
	@log=$(CHECKS_LOGS)/check_layout_top_bad.log; \
	if $(CHECK_TOP_LAYOUT) tests/cases/fhr_top_bad_port_view.lef --def tests/cases/fhr_top_bad_layout.def > $$log; then \
	  cat $$log; echo "check-layout-top-bad: the bad case passed"; exit 1; \
	fi; \
	cat $$log; \
	for check in "SLVT share" "channels between partitions" "channels ring channels" "signal layers" "supply straps"; do \
	  grep -q "FAIL $$check:" $$log || { echo "check-layout-top-bad: '$$check' did not fail"; exit 1; }; \
	done; \
	echo "check-layout-top-bad: the bad case failed as planted"
	@$(CHECK_WIDEN_DIE) --def $(CHECK_TOP_DEF) --out $(CHECK_BAD)/fhr_top_wide_bay.def --east $(CHECK_WIDE_BAY)
	@log=$(CHECKS_LOGS)/check_layout_top_bay_bad.log; \
	echo "check-layout-top-bad: the top with an end bay $(CHECK_WIDE_BAY) um wider, expected to fail"; \
	if $(CHECK_TOP_LAYOUT) $(CHECK_TOP_PORT_LEF) --def $(CHECK_BAD)/fhr_top_wide_bay.def > $$log; then \
	  cat $$log; echo "check-layout-top-bad: the wide bay passed"; exit 1; \
	fi; \
	grep -e "end bays" -e FAIL $$log; \
	widest=$$(sed -n 's/.*FAIL channels end bays: .* to \([0-9.]*\) um, widest east end of the SRAM row,.*/\1/p' $$log); \
	awk -v widest="$$widest" 'BEGIN { exit !(widest != "" && widest + 0 >= $(CHECK_WIDE_BAY)) }' \
	  || { echo "check-layout-top-bad: the east end of the SRAM row did not fail at $(CHECK_WIDE_BAY) um or more"; exit 1; }; \
	[ $$(grep -c "FAIL channels" $$log) -eq 1 ] \
	  || { echo "check-layout-top-bad: channels other than the end bays failed on the wide bay"; exit 1; }; \
	echo "check-layout-top-bad: the wide bay failed as planted"

# The leaf clock net of port_active is drawn twenty times as long, which must
# break the partition's core_clk skew and the slew on that net, and the rate
# mux's output net sixty times as long, which must put port_clk_25 over its
# insertion limit.
clocks-port-bad: $(CHECK_PORT_DEF) $(CHECK_PORT_SPEF)
	@mkdir -p $(CHECK_BAD) $(CHECKS_LOGS)
	@$(CHECK_SCALE_NET) --spef $(CHECK_PORT_SPEF) --out $(CHECK_BAD)/fhr_port_clock_leaf.spef \
	  --pin 'port_active$$_DFF_P_:CLK' --factor 20
	@$(CHECK_SCALE_NET) --spef $(CHECK_BAD)/fhr_port_clock_leaf.spef --out $(CHECK_BAD)/fhr_port_clock_bad.spef \
	  --pin 'u_rate_mux.u_merge:Y' --factor 60
	@log=$(CHECKS_LOGS)/clocks_port_bad.log; \
	echo "clocks-port-bad: func25 at the slow corner, expected to fail"; \
	if LEVEL=port MODE=func25 CORNER=slow $(CHECK_PORT_CLOCK_ENV) PORT_SPEF=$(CHECK_BAD)/fhr_port_clock_bad.spef \
	  laypnr -exit flow/checks/clock_report.tcl > $$log 2>&1; then \
	  grep -h "^clocks:" $$log; echo "clocks-port-bad: the bad case passed"; exit 1; \
	fi; \
	grep -h "^clocks: FAIL" $$log; \
	grep -q "^clocks: FAIL func25 slow core_clk .* fhr_port .* skew" $$log \
	  || { echo "clocks-port-bad: the core_clk skew did not fail"; exit 1; }; \
	grep -q "^clocks: FAIL func25 slow core_clk .* slew on" $$log \
	  || { echo "clocks-port-bad: the core_clk slew did not fail"; exit 1; }; \
	grep -q "^clocks: FAIL func25 slow port_clk_25 .* fhr_port .* insertion" $$log \
	  || { echo "clocks-port-bad: the port_clk_25 insertion did not fail"; exit 1; }; \
	echo "clocks-port-bad: the bad case failed as planted"

# Both sessions run at the fast corner, where the good layouts pass every
# limit but the SRAM lead. In func25 the top's wire into u_port3's core_clk
# pin is drawn 45 times as long, which must put u_port3 alone over the
# insertion limit and make it the late partition. The wire from the top to
# the column 3 SRAM pair's clock pins, drawn six times as long, must turn
# that pair's lead negative, and the partition's rate mux output, drawn 60
# times as long in every copy, must put each port clock over its insertion
# limit. In shift the top's wire into u_port5's scan_clk pin is drawn six
# times as long, which keeps that partition's own scan_clk skew but must
# break the skew of scan_clk over the whole top.
CHECK_TOP_BAD_FUNC := $(CHECK_BAD)/fhr_top_clock_bad.spef
CHECK_TOP_BAD_SHIFT := $(CHECK_BAD)/fhr_top_scan_bad.spef
CHECK_PORT_BAD_MUX := $(CHECK_BAD)/fhr_port_rate_mux.spef

clocks-top-bad: $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_PORT_SPEF)
	@mkdir -p $(CHECK_BAD) $(CHECKS_LOGS)
	@$(CHECK_SCALE_NET) --spef $(CHECK_TOP_SPEF) --out $(CHECK_BAD)/fhr_top_port3_clock.spef \
	  --pin u_port3:core_clk --factor 45
	@$(CHECK_SCALE_NET) --spef $(CHECK_BAD)/fhr_top_port3_clock.spef --out $(CHECK_TOP_BAD_FUNC) \
	  --pin u_column3.u_pair.u_sram_a:clk --factor 20
	@$(CHECK_SCALE_NET) --spef $(CHECK_PORT_SPEF) --out $(CHECK_PORT_BAD_MUX) \
	  --pin 'u_rate_mux.u_merge:Y' --factor 60
	@$(CHECK_SCALE_NET) --spef $(CHECK_TOP_SPEF) --out $(CHECK_TOP_BAD_SHIFT) \
	  --pin u_port5:scan_clk --factor 100
	@log=$(CHECKS_LOGS)/clocks_top_bad.log; \
	echo "clocks-top-bad: func25 at the slow corner, expected to fail"; \
	if LEVEL=top MODE=func25 CORNER=slow $(CHECK_FLAT_ENV) TOP_SPEF=$(CHECK_TOP_BAD_FUNC) PORT_SPEF=$(CHECK_PORT_BAD_MUX) \
	  laypnr -exit flow/checks/clock_report.tcl > $$log 2>&1; then \
	  grep -h "^clocks:" $$log; echo "clocks-top-bad: the bad case passed"; exit 1; \
	fi; \
	grep -h "^clocks: FAIL" $$log; \
	grep -q "^clocks: FAIL func25 slow core_clk .* across .*(u_port3 late" $$log \
	  || { echo "clocks-top-bad: the skew across partitions did not fail on u_port3"; exit 1; }; \
	grep -q "^clocks: FAIL func25 slow core_clk  *u_port3  *insertion" $$log \
	  || { echo "clocks-top-bad: the core_clk insertion of u_port3 did not fail"; exit 1; }; \
	grep -q "^clocks: PASS func25 slow core_clk  *u_port0  *insertion" $$log \
	  || { echo "clocks-top-bad: the core_clk insertion of u_port0 failed as well"; exit 1; }; \
	[ $$(grep -c "^clocks: FAIL func25 slow port_clk_25_[0-7]  *u_port[0-7]  *insertion" $$log) -eq 8 ] \
	  || { echo "clocks-top-bad: the port clock insertion did not fail in every partition"; exit 1; }; \
	grep -q "^clocks: FAIL func25 slow SRAM pair u_column3.u_pair .* of the means  *-[0-9.]* ps" $$log \
	  || { echo "clocks-top-bad: the lead of the column 3 pair did not fail below zero"; exit 1; }; \
	log=$(CHECKS_LOGS)/clocks_top_scan_bad.log; \
	echo "clocks-top-bad: shift at the fast corner, expected to fail"; \
	if LEVEL=top MODE=shift CORNER=fast $(CHECK_FLAT_ENV) TOP_SPEF=$(CHECK_TOP_BAD_SHIFT) \
	  laypnr -exit flow/checks/clock_report.tcl > $$log 2>&1; then \
	  grep -h "^clocks:" $$log; echo "clocks-top-bad: the bad case passed"; exit 1; \
	fi; \
	grep -h "^clocks: FAIL" $$log; \
	grep -q "^clocks: FAIL shift  fast scan_clk  *across .*(u_port5 late" $$log \
	  || { echo "clocks-top-bad: the scan_clk skew across partitions did not fail on u_port5"; exit 1; }; \
	grep -q "^clocks: PASS shift  fast scan_clk  *u_port5  *.*skew" $$log \
	  || { echo "clocks-top-bad: the scan_clk skew within u_port5 failed as well"; exit 1; }; \
	echo "clocks-top-bad: the bad case failed as planted"

# The top's wire into u_port0's core_time[24] pin is drawn ten times as long,
# which must fail setup on a path into that partition.
flat-top-bad: $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_PORT_SPEF)
	@mkdir -p $(CHECK_BAD) $(CHECKS_LOGS)
	@$(CHECK_SCALE_NET) --spef $(CHECK_TOP_SPEF) --out $(CHECK_BAD)/fhr_top_core_time.spef \
	  --pin 'u_port0:core_time[24]' --factor 10
	@log=$(CHECKS_LOGS)/flat_bad.log; \
	echo "flat-top-bad: func25 at the slow corner, expected to fail"; \
	if MODE=func25 CORNER=slow REPORT_DIR=$(CHECK_BAD) $(CHECK_FLAT_ENV) TOP_SPEF=$(CHECK_BAD)/fhr_top_core_time.spef \
	  laypnr -exit flow/checks/flat_timing.tcl > $$log 2>&1; then \
	  grep -h "^flat:" $$log; echo "flat-top-bad: the bad case passed"; exit 1; \
	fi; \
	grep -h -e "^flat: FAIL" -e "^flat: across func25 slow setup" $$log; \
	grep -q "^flat: FAIL func25 slow setup core_clk" $$log \
	  || { echo "flat-top-bad: core_clk setup did not fail"; exit 1; }; \
	grep -m1 "^flat: across func25 slow setup" $$log | grep -q -e " -[0-9.]* ps .*-> u_port0/.*time" \
	  || { echo "flat-top-bad: the worst path across a boundary is not the planted one"; exit 1; }; \
	echo "flat-top-bad: the bad case failed as planted"

# Failing setup paths of the routed layouts at the slow corner, by class
# A report, not a check: it lists each failing endpoint once, in its class,
# against the budget that the mode file gives it. The inputs default to the
# final layouts, and any routed layouts can be given in their place.
GRADE_PATHS_DIR ?= $(CHECKS_BUILD)/grade_paths
GRADE_PATHS_SUFFIX ?= $(GRADE_SUFFIX)
GRADE_PORT_DEF ?= $(CHECK_PORT_DEF)
GRADE_PORT_SPEF ?= $(CHECK_PORT_SPEF)
GRADE_TOP_DEF ?= $(CHECK_TOP_DEF)
GRADE_TOP_SPEF ?= $(CHECK_TOP_SPEF)
GRADE_PORT_VIEWS ?= $(TOP_VIEWS)
GRADE_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
GRADE_PORT_NETLIST ?= $(CHECK_PORT_NETLIST)

.PHONY: grade-paths
grade-paths:
	@mkdir -p $(GRADE_PATHS_DIR)/logs
	@failed=0; for level in port top flat; do for mode in $(CHECKS_MODES); do \
	  [ $$level = flat ] && [ $$mode = shift ] && continue; \
	  log=$(GRADE_PATHS_DIR)/logs/$${level}_$$mode.log; \
	  sdc=constraints/fhr_$$( [ $$level = port ] && echo port || echo top )/$${mode}$(GRADE_PATHS_SUFFIX).sdc; \
	  echo "grade-paths: $$level $$mode, $$sdc, laypnr, $(CHECKS_THREADS) threads"; \
	  LEVEL=$$level MODE=$$mode SDC_FILE=$$sdc REPORT_DIR=$(GRADE_PATHS_DIR)/reports THREADS=$(CHECKS_THREADS) \
	    PORT_DEF=$(GRADE_PORT_DEF) PORT_SPEF=$(GRADE_PORT_SPEF) TOP_BUILD=$(TOP_BUILD) TOP_DEF=$(GRADE_TOP_DEF) \
	    TOP_SPEF=$(GRADE_TOP_SPEF) PORT_VIEWS=$(GRADE_PORT_VIEWS) TOP_NETLIST=$(GRADE_TOP_NETLIST) \
	    PORT_NETLIST=$(GRADE_PORT_NETLIST) laypnr -exit flow/checks/grade_paths.tcl > $$log 2>&1; status=$$?; \
	  grep -h -e "^grade: [0-9]" -e "^grade: class" -e "^Error" $$log; \
	  [ $$status -eq 0 ] || { failed=$$((failed + 1)); tail -5 $$log; }; \
	done; done; \
	[ $$failed -eq 0 ] || { echo "grade-paths: $$failed sessions failed"; exit 1; }
