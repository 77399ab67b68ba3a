# Top-level bench

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vfhr_tb
BENCH_RUNS := tb/runs.txt
BENCH_PERIOD := +period_ns=1.176

# Logic of the cells that the wrappers in rtl/common place
BENCH_CELL_FILES := tb/fhr_cells.sv

BENCH_RTL := rtl/common/fhr_pkg.sv $(filter-out rtl/common/fhr_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/port/*.sv)) $(sort $(wildcard rtl/top/*.sv)) sim/fakeram7_256x256.sv
BENCH_TB := tb/fhr_frame_pkg.sv tb/fhr_scoreboard_pkg.sv tb/fhr_ingest_driver.sv tb/fhr_egress_monitor.sv \
  tb/fhr_response_monitor.sv tb/fhr_tb.sv tb/fhr_bound_checks.sv

BENCH_FLAGS := --binary --timing --top-module fhr_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -j 4 --Mdir $(BENCH_DIR)/obj

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELL_FILES)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building with Verilator"
	verilator $(BENCH_FLAGS) $(BENCH_RTL) $(BENCH_CELL_FILES) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)
	@echo "bench: built $(BENCH_BIN)"

# Run every line of runs.txt, each passing on a last line of BENCH PASS
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; total=0; : > $(BENCH_DIR)/summary.txt; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  echo "bench: $$name"; \
	  start=$$(date +%s.%N); \
	  ./$(BENCH_BIN) $$args $(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  total=$$((total + 1)); \
	  printf '%-22s %s %6.1f s  %s\n' "$$name" $$result $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')" \
	    | tee -a $(BENCH_DIR)/summary.txt; \
	  [ $$result = FAIL ] && grep -m 5 -e 'check failed' -e 'BENCH FAIL' -e '%Error' $$log | sed 's/^/    /'; \
	done < $(BENCH_RUNS); \
	echo "$$((total - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: $(BENCH_BIN)
	./$(BENCH_BIN) $(RUN) $(BENCH_PERIOD)

# The bench at RE_PER_CYCLE 4
# The top places its ports with the partition's default parameters, and the
# layout is built at the default of 2. This bench builds a copy of
# fhr_port.sv whose default is 4 and runs every line of runs.txt on it, so
# that the compressor, section reader and read buffer are run at the other
# value that the plan allows.
BENCH_RE4_DIR := build/bench_re4
BENCH_RE4_PORT := $(BENCH_RE4_DIR)/rtl/fhr_port.sv
BENCH_RE4_RTL = $(patsubst rtl/port/fhr_port.sv,$(BENCH_RE4_PORT),$(BENCH_RTL))

# The copy must differ from the RTL in the default alone
$(BENCH_RE4_PORT): rtl/port/fhr_port.sv
	@mkdir -p $(@D)
	sed 's/^\(  parameter int RE_PER_CYCLE = \)2$$/\14/' $< > $@.new
	@if [ "$$(diff $< $@.new | grep -c '^[<>]')" -ne 2 ] || ! grep -q '^  parameter int RE_PER_CYCLE = 4$$' $@.new; then \
	  echo "bench-re4: the default of RE_PER_CYCLE in $< is not the single line that this bench sets to 4"; \
	  rm -f $@.new; exit 1; fi
	mv $@.new $@

.PHONY: bench-re4 bench-re4-bad

bench-re4: $(BENCH_RE4_PORT)
	@echo "bench-re4: every run of $(BENCH_RUNS) with RE_PER_CYCLE 4"
	$(MAKE) -f tb/bench.mk bench BENCH_DIR=$(BENCH_RE4_DIR) BENCH_RTL="$(BENCH_RE4_RTL)"

# A compressor whose count of REs in a beat is one bit too narrow must fail
# the vectors run at RE_PER_CYCLE 4, on the length of a frame.
BENCH_RE4_BAD_DIR := build/bench_re4_bad
BENCH_RE4_BAD := tests/cases/compressor_count_bits.patch
BENCH_RE4_BAD_FILE := rtl/port/fhr_compressor.sv
BENCH_RE4_BAD_RUN := +test=vectors +seed=12

bench-re4-bad: $(BENCH_RE4_PORT)
	@rm -rf $(BENCH_RE4_BAD_DIR); mkdir -p $(BENCH_RE4_BAD_DIR)/rtl
	@echo "bench-re4-bad: RE_PER_CYCLE 4 with $(BENCH_RE4_BAD), expected to fail"
	@patch -s -p1 -o - $(BENCH_RE4_BAD_FILE) < $(BENCH_RE4_BAD) > $(BENCH_RE4_BAD_DIR)/rtl/$(notdir $(BENCH_RE4_BAD_FILE)) \
	  || { echo "bench-re4-bad: $(BENCH_RE4_BAD) does not apply"; exit 1; }
	@cmp -s $(BENCH_RE4_BAD_DIR)/rtl/$(notdir $(BENCH_RE4_BAD_FILE)) $(BENCH_RE4_BAD_FILE) \
	  && { echo "bench-re4-bad: the patch changed nothing"; exit 1; } || true
	$(MAKE) -f tb/bench.mk bench-build BENCH_DIR=$(BENCH_RE4_BAD_DIR) \
	  BENCH_RTL="$(patsubst $(BENCH_RE4_BAD_FILE),$(BENCH_RE4_BAD_DIR)/rtl/$(notdir $(BENCH_RE4_BAD_FILE)),$(BENCH_RE4_RTL))"
	@log=$(BENCH_RE4_BAD_DIR)/vectors.log; \
	./$(BENCH_RE4_BAD_DIR)/obj/Vfhr_tb $(BENCH_RE4_BAD_RUN) $(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	grep -m 3 -e 'check failed' -e '%Error' $$log; grep -e 'BENCH PASS' -e 'BENCH FAIL' $$log; \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "bench-re4-bad: the planted compressor passed"; exit 1; fi; \
	grep -q 'check failed: port [0-7] section [0-9]* .*: frame of [0-9]* bytes, expected [0-9]*' $$log || \
	  { echo "bench-re4-bad: failed, but not on the length of a frame"; exit 1; }; \
	echo "bench-re4-bad: the planted compressor failed on the length of a frame"
