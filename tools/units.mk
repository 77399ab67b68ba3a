# fhr_top unit sizes

UNITS ?= fhr_ingest fhr_config fhr_time_unit fhr_ring_column
UNITS_BUILD ?= $(TOP_BUILD)/units
UNITS_THREADS ?= 4
UNITS_SDC := constraints/units/unit.sdc

# Clock ports of each unit, as port=top clock; a unit not named here has clk on core_clk
UNITS_CLOCKS_fhr_time_unit := core_clk=core_clk time_clk=time_clk
unit_clocks = $(or $(UNITS_CLOCKS_$(1)),clk=core_clk)

# Design description of a unit from the top's, with each clock port on the top's period
UNITS_DESIGN_FILTER = ($$clocks | split(" ") | map(split("="))) as $$pairs | .clocks as $$top_clocks | \
  {top: $$top, files, inc, platform, \
   clocks: [$$pairs[] as [$$port, $$source] | $$top_clocks[] | select(.port == $$source) | .port = $$port]} | \
  if (.clocks | length) != ($$pairs | length) then error("a clock of \($$top) is not a clock of the top") else . end

UNITS_RESULTS := $(foreach unit,$(UNITS),$(UNITS_BUILD)/$(unit)/synth/synth_results.txt)
UNITS_GLUE_RESULTS := $(UNITS_BUILD)/glue/synth/synth_results.txt

.PHONY: sizes-top-units

# Hold the top's synthesis to the same thread count when this target starts it
sizes-top-units: TOP_THREADS = $(UNITS_THREADS)

# One unit alone, with the top's script, libraries and clock periods
$(UNITS_BUILD)/%/synth/synth_results.txt: $(TOP_RTL) $(TOP_DESIGN) $(UNITS_SDC) tools/synth.tcl
	@rm -f $@
	@mkdir -p $(UNITS_BUILD)/$*/synth
	@jq --arg top $* --arg clocks "$(call unit_clocks,$*)" '$(UNITS_DESIGN_FILTER)' \
	  $(TOP_DESIGN) > $(UNITS_BUILD)/$*/$*.json
	@{ jq -r '"# \(.top) alone\n\nset unit_clocks {\([.clocks[] | "\(.port) \(.period_ns * 1000 | round)"] | join(" "))}\n"' \
	  $(UNITS_BUILD)/$*/$*.json; cat $(UNITS_SDC); } > $(UNITS_BUILD)/$*/$*.sdc
	@echo "sizes-top-units: gatesyn $*, $(UNITS_THREADS) threads"
	@gatesyn tools/synth.tcl -design $(UNITS_BUILD)/$*/$*.json -sdc $(UNITS_BUILD)/$*/$*.sdc \
	  -out $(UNITS_BUILD)/$*/synth -threads $(UNITS_THREADS) -macro_lib $(TOP_SRAM_LIB) \
	  > $(UNITS_BUILD)/$*/synth.log 2>&1 || { tail -20 $(UNITS_BUILD)/$*/synth.log; exit 1; }
	@if grep -h "SDC-002" $(UNITS_BUILD)/$*/synth.log; then \
	  rm -f $@; echo "sizes-top-units: $* read its constraints in part" >&2; exit 1; \
	fi
	@grep -h "^Note: \[FLOW-040\]" $(UNITS_BUILD)/$*/synth.log | tail -1
	@test -s $@

# The top with the units as black boxes leaves its own glue
$(UNITS_GLUE_RESULTS): $(TOP_RTL) $(TOP_DESIGN) $(TOP_SDC) tools/synth.tcl
	@rm -f $@
	@mkdir -p $(UNITS_BUILD)/glue/synth
	@echo "sizes-top-units: gatesyn fhr_top less $(UNITS), $(UNITS_THREADS) threads"
	@gatesyn tools/synth.tcl -design $(TOP_DESIGN) -sdc $(TOP_SDC_DIR)/func25$(GRADE_SUFFIX).sdc \
	  -out $(UNITS_BUILD)/glue/synth -threads $(UNITS_THREADS) -blackbox fhr_port \
	  $(foreach unit,$(UNITS),-blackbox $(unit)) -macro_lib $(TOP_SRAM_LIB) \
	  > $(UNITS_BUILD)/glue/synth.log 2>&1 || { tail -20 $(UNITS_BUILD)/glue/synth.log; exit 1; }
	@if grep -h "SDC-002" $(UNITS_BUILD)/glue/synth.log; then \
	  rm -f $@; echo "sizes-top-units: the glue read its constraints in part" >&2; exit 1; \
	fi
	@grep -h "^Note: \[FLOW-040\]" $(UNITS_BUILD)/glue/synth.log | tail -1
	@test -s $@

# Table of the units against the top's own logic
# Cells leave out the SRAMs, partitions and units that stay instances. The last
# column counts the registers of the flat top by the instance in their names,
# a check that each unit alone kept the registers it has in the top.
sizes-top-units: $(UNITS_RESULTS) $(UNITS_GLUE_RESULTS) $(TOP_SYNTH)
	@read_count() { \
	  awk -v name=$$2 '$$1 == name && $$2 ~ /^[0-9]+$$/ { print $$2; found = 1 } END { exit !found }' $$1/synth_results.txt \
	    || { echo "sizes-top-units: no $$2 count in $$1/synth_results.txt" >&2; return 1; }; \
	}; \
	own_cells() { \
	  local cells boxes; \
	  cells=$$(read_count $$1 cells) || return 1; \
	  boxes=$$(awk 'NF == 3 && $$1 ~ /^[0-9]+$$/ && $$2 ~ /^[0-9.]+$$/ && $$3 != "cells" && $$3 !~ /_ASAP7_/ \
	    { sum += $$1 } END { print sum + 0 }' $$1/synth_cells.txt) || return 1; \
	  echo $$((cells - boxes)); \
	}; \
	top_cells=$$(own_cells $(TOP_BUILD)/synth) && top_registers=$$(read_count $(TOP_BUILD)/synth registers) || exit 1; \
	awk '/^ *[A-Z][A-Za-z0-9_]* +\\?[^ ]+ +\($$/ && $$1 ~ /^(DFF|DHL|DLL|SDF|ASYNC)/ { \
	  name = $$2; sub(/^\\/, "", name); sub(/\..*/, "", name); count[name]++ } \
	  END { for (name in count) print name, count[name] }' $(TOP_SYNTH) > $(UNITS_BUILD)/top_registers.txt; \
	format='%-16s %9s %7s %9s %11s %15s\n'; \
	printf "$$format" unit instances cells registers "cells total" "regs in the top"; \
	sum_cells=0; sum_registers=0; named_registers=0; \
	for unit in $(UNITS) glue; do \
	  cells=$$(own_cells $(UNITS_BUILD)/$$unit/synth) && registers=$$(read_count $(UNITS_BUILD)/$$unit/synth registers) || exit 1; \
	  if [ $$unit = glue ]; then \
	    instances=1; \
	    in_top=$$((top_registers - named_registers)); \
	  else \
	    names=$$(sed -nE "s/^ *$$unit +(u_[A-Za-z0-9_]+) *\(.*/\1/p" rtl/top/fhr_top.sv); \
	    instances=$$(echo $$names | wc -w); \
	    [ $$instances -gt 0 ] || { echo "sizes-top-units: fhr_top has no instance of $$unit" >&2; exit 1; }; \
	    in_top=$$(for name in $$names; do echo $$name; done \
	      | awk 'NR == FNR { count[$$1] = $$2; next } { sum += count[$$1] } END { print sum + 0 }' \
	        $(UNITS_BUILD)/top_registers.txt -); \
	  fi; \
	  named_registers=$$((named_registers + in_top)); \
	  sum_cells=$$((sum_cells + instances * cells)); \
	  sum_registers=$$((sum_registers + instances * registers)); \
	  printf "$$format" $$unit $$instances $$cells $$registers $$((instances * cells)) $$in_top; \
	done; \
	printf "$$format" "sum" "" "" $$sum_registers $$sum_cells $$named_registers; \
	printf "$$format" "fhr_top" "" "" $$top_registers $$top_cells $$top_registers; \
	difference=$$((sum_cells - top_cells)); \
	echo "sizes-top-units: units alone sum to $$sum_cells cells against $$top_cells in the top, $$difference" \
	  "($$(awk -v a=$$difference -v b=$$top_cells 'BEGIN { printf "%+.1f%%", 100 * a / b }'))"
