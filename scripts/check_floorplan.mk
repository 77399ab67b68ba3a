# Floorplan checks of the placed partition

PORT_FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --settings flow/fhr_port/settings.tcl
PORT_BAD_CASE := tests/cases/fhr_port_bad_pins.def
PORT_BAD_LOG := $(BUILD)/fhr_port/check_floorplan_bad.log

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: $(PORT_PLACED_DEF)
	$(PORT_FLOORPLAN_CHECK) --def $(PORT_PLACED_DEF)

# The bad case has scan_in[0] on the south edge, a supply pin on M7, a
# port-clock flop in the core chain and a scan flop on no chain. The check
# must fail, and for these reasons.
check-floorplan-bad:
	@mkdir -p $(dir $(PORT_BAD_LOG))
	@if $(PORT_FLOORPLAN_CHECK) --def $(PORT_BAD_CASE) > $(PORT_BAD_LOG); then \
	  cat $(PORT_BAD_LOG); echo "check-floorplan-bad: the bad case passed"; exit 1; \
	fi
	@cat $(PORT_BAD_LOG)
	@for check in "pin sides" "supply pins" "chain core domain" "scan flops"; do \
	  grep -q "FAIL $$check:" $(PORT_BAD_LOG) || { echo "check-floorplan-bad: '$$check' did not fail"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the bad case failed as planted"
