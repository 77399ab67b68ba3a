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
