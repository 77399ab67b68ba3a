# fhr_port final layout

PORT_FINAL_DEF := $(PORT_BUILD)/6_final.def
PORT_FINAL_GDS := $(PORT_BUILD)/6_final.gds
PORT_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: final-port

final-port: $(PORT_FINAL_GDS)

# Take the filled DEF as the final one
$(PORT_FINAL_DEF): $(PORT_ROUTED_DEF)
	@echo "final-port: $< as $@"
	cp $< $@

# Merge the final DEF with the cell layouts
$(PORT_FINAL_GDS): $(PORT_FINAL_DEF) $(PORT_FLOW)/gds.py
	@mkdir -p $(PORT_LOGS)
	@rm -f $@
	set -o pipefail; RESULTS_DIR=$(PORT_BUILD) $(PORT_GDS_PYTHON) $(PORT_FLOW)/gds.py 2>&1 | tee $(PORT_LOGS)/gds.log
	@test -s $@
