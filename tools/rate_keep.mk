# Release 1.2: the RATE_SELECT ECO on the routed layouts of release 1.1

ECO_PORT := $(ECO_BUILD)/fhr_port
ECO_TOP := $(ECO_BUILD)/fhr_top
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REGISTERS := u_core.u_regs.rate_select$$_DFFE_PP_
ECO_PORT_SYNTH := $(ECO_PORT)/synth/synth.v
ECO_CONE := $(ECO_PORT)/cone.tcl
ECO_PORT_DEF := $(ECO_PORT)/6_final.def
ECO_PORT_SPEF := $(ECO_PORT)/5_3_fill.spef
ECO_PORT_GDS := $(ECO_PORT)/6_final.gds
ECO_VIEWS := $(ECO_TOP)/views
ECO_PORT_LIB := $(ECO_VIEWS)/fhr_port_slow.lib
ECO_TOP_DEF := $(ECO_TOP)/6_final.def
ECO_TOP_GDS := $(ECO_TOP)/6_final.gds
ECO_TOP_HANDOFF := $(ECO_TOP)/handoff
ECO_TOP_LIB := $(ECO_TOP_HANDOFF)/fhr_top_slow.lib
ECO_THREADS ?= 8

.PHONY: synth-rate-keep eco-rate-keep views-rate-keep gds-rate-keep eqcheck-rate-keep

synth-rate-keep: $(ECO_PORT_SYNTH)
eco-rate-keep: $(ECO_PORT_DEF)
views-rate-keep: $(ECO_PORT_LIB) $(ECO_TOP_LIB)
gds-rate-keep: $(ECO_PORT_GDS) $(ECO_TOP_GDS) $(ECO_TOP_START)

# Patched RTL through the release's synthesis script
$(ECO_PORT_SYNTH): $(ECO_RTL_SUM) $(PORT_SDC) tools/synth.tcl
	@mkdir -p $(ECO_PORT)/synth $(ECO_LOGS)
	@echo "synth-rate-keep: gatesyn, $(ECO_THREADS) threads"
	set -o pipefail; gatesyn tools/synth.tcl -design $(ECO_PORT_DESIGN) -sdc $(PORT_SDC_DIR)/func25.sdc \
	  -out $(ECO_PORT)/synth -threads $(ECO_THREADS) 2>&1 | tee $(ECO_LOGS)/synth.log
	@grep -h "FLOW-040" $(ECO_LOGS)/synth.log

# Fan-in cones of the changed registers in the patched netlist
$(ECO_CONE): $(ECO_PORT_SYNTH) $(PORT_FLOW)/eco_cone.tcl $(PORT_FLOW)/settings.tcl
	@echo "eco-rate-keep: cones of $(ECO_REGISTERS), laypnr"
	set -o pipefail; ECO_NETLIST=$(ECO_PORT_SYNTH) ECO_CONE=$@ ECO_REGISTERS='$(ECO_REGISTERS)' \
	  laypnr -threads 4 -exit $(PORT_FLOW)/eco_cone.tcl 2>&1 | tee $(ECO_LOGS)/eco_cone.log | grep "^eco cone"
	@test -s $@

# The cones in the routed partition of release 1.1
$(ECO_PORT_DEF): $(ECO_CONE) $(PORT_FINAL_DEF) $(PORT_FLOW)/eco.tcl $(PORT_FLOW)/settings.tcl
	@rm -f $@ $(ECO_PORT_SPEF)
	@echo "eco-rate-keep: laypnr, $(ECO_THREADS) threads"
	set -o pipefail; RELEASE_DEF=$(PORT_FINAL_DEF) ECO_CONE=$(ECO_CONE) RESULTS_DIR=$(ECO_PORT) THREADS=$(ECO_THREADS) \
	  laypnr -exit $(PORT_FLOW)/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log | grep -E "^eco:|ERROR|DRT-0199"
	@test -s $@
	@test -s $(ECO_PORT_SPEF)

$(ECO_PORT_SPEF): $(ECO_PORT_DEF)
	@test -s $@

# Partition GDS
$(ECO_PORT_GDS): $(ECO_PORT_DEF) $(PORT_FLOW)/gds.py
	@rm -f $@
	set -o pipefail; RESULTS_DIR=$(ECO_PORT) $(PORT_GDS_PYTHON) $(PORT_FLOW)/gds.py 2>&1 | tee $(ECO_LOGS)/gds_port.log
	@test -s $@

# Partition views, one corner a session
$(ECO_PORT_LIB): $(ECO_PORT_DEF) $(ECO_PORT_SPEF) $(TOP_FLOW)/port_views.tcl $(TOP_SDC_DIR)/port_view.sdc
	@mkdir -p $(ECO_VIEWS) $(ECO_LOGS)
	@for corner in slow typical fast; do \
	  echo "views-rate-keep: $$corner view of fhr_port from $(ECO_PORT_DEF)"; \
	  PORT_VIEWS=$(ECO_VIEWS) PORT_VIEW_DEF=$(ECO_PORT_DEF) PORT_VIEW_SPEF=$(ECO_PORT_SPEF) VIEW_CORNER=$$corner \
	    laypnr -threads $(TOP_CHECK_THREADS) -exit $(TOP_FLOW)/port_views.tcl > $(ECO_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@for corner in slow fast; do \
	  echo "views-rate-keep: shift view of fhr_port at the $$corner corner"; \
	  PORT_VIEWS=$(ECO_VIEWS) PORT_VIEW_DEF=$(ECO_PORT_DEF) PORT_VIEW_SPEF=$(ECO_PORT_SPEF) VIEW_CORNER=$$corner VIEW_MODE=shift \
	    laypnr -threads $(TOP_CHECK_THREADS) -exit $(TOP_FLOW)/port_views.tcl > $(ECO_LOGS)/views_shift_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/views_shift_$$corner.log; exit 1; }; \
	  cat $(ECO_VIEWS)/fhr_port_shift_$$corner.latency; \
	done
	@echo "$(ECO_PORT_DEF)" > $(ECO_VIEWS)/source.txt

$(ECO_VIEWS)/fhr_port.lef: $(ECO_PORT_LIB)
	@test -s $@

# The top of release 1.1 with the new partition
$(ECO_TOP_DEF): $(TOP_FINAL_DEF)
	@mkdir -p $(ECO_TOP)
	@echo "gds-rate-keep: the top's layout of release 1.1 as the ECO's"
	cp $< $@

$(ECO_TOP_GDS): $(ECO_TOP_DEF) $(ECO_PORT_GDS) $(ECO_VIEWS)/fhr_port.lef $(PORT_FLOW)/gds.py
	@rm -f $@
	set -o pipefail; RESULTS_DIR=$(ECO_TOP) GDS_DESIGN=fhr_top \
	  GDS_LEFS="$(TOP_SRAM_LEF) $(ECO_VIEWS)/fhr_port.lef" GDS_MACROS=$(ECO_PORT_GDS) \
	  GDS_ALLOW_EMPTY='fakeram7_256x256' $(PORT_GDS_PYTHON) $(PORT_FLOW)/gds.py 2>&1 | tee $(ECO_LOGS)/gds_top.log
	@test -s $@

# The top's release layout as a database, the start of its [frozen] table
# The sign-off command's OpenROAD reads an older database schema than
# laypnr writes, so this step runs in openroad.
ECO_TOP_START := $(ECO_TOP)/release.odb

$(ECO_TOP_START): $(TOP_FINAL_DEF) $(TOP_VIEWS)/fhr_port.lef $(TOP_FLOW)/release_db.tcl
	@mkdir -p $(ECO_TOP) $(ECO_LOGS)
	@echo "gds-rate-keep: the top's release layout as a database, openroad"
	PORT_LEF=$(TOP_VIEWS)/fhr_port.lef LAYOUT_DEF=$(TOP_FINAL_DEF) LAYOUT_ODB=$@ \
	  openroad -no_init -threads 4 -exit $(TOP_FLOW)/release_db.tcl > $(ECO_LOGS)/release_db.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/release_db.log; exit 1; }
	@test -s $@

# Timing views and abstract of the top, one corner a session
$(ECO_TOP_LIB): $(TOP_FINAL_DEF) $(TOP_ROUTED_DEF:.def=.spef) $(ECO_PORT_LIB) $(TOP_FLOW)/top_views.tcl $(TOP_SDC_DIR)/top_view.sdc
	@mkdir -p $(ECO_TOP_HANDOFF) $(ECO_LOGS)
	@for corner in slow typical fast; do \
	  echo "views-rate-keep: $$corner view of fhr_top"; \
	  TOP_BUILD=$(TOP_BUILD) PORT_VIEWS=$(ECO_VIEWS) TOP_HANDOFF=$(ECO_TOP_HANDOFF) VIEW_CORNER=$$corner \
	    laypnr -threads $(TOP_CHECK_THREADS) -exit $(TOP_FLOW)/top_views.tcl > $(ECO_LOGS)/top_views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/top_views_$$corner.log; exit 1; }; \
	done

# Equivalence of the ECO netlist with the patched RTL, in two steps as in
# the release: the final netlist against the patched synthesis, then the
# patched synthesis against the patched RTL
eqcheck-rate-keep: $(ECO_PORT_DEF) $(ECO_PORT_SYNTH)
	@echo "eqcheck-rate-keep: ECO netlist against the patched synthesis, $(PORT_CHECK_THREADS) threads"
	@real=$$(realpath -m $(ECO_PORT))/eqcheck_layout; rm -rf $$real; mkdir -p $$real/in; \
	$(PORT_EQ_STRIP) $(ECO_PORT_SYNTH) $$real/in/synth.v; \
	cp $(ECO_PORT)/6_final_functional.v $$real/in/placed.v; \
	cp -r $(ECO_PORT)/synth/stages $$real/in/stages; \
	sed -e "s|@LIBS@|$(PORT_EQ_LIB_LIST)|; s|,]|]|" tools/eqcheck_port_layout.yaml > $$real/in/job.yaml; \
	cd $$real && eqcheck --config in/job.yaml 2>&1 | tee run.log | grep --line-buffered -e "at work" -e Verdict; \
	status=$${PIPESTATUS[0]}; echo "eqcheck-rate-keep: layout exit $$status"; exit $$status
	@echo "eqcheck-rate-keep: patched synthesis against the patched RTL"
	@real=$$(realpath -m $(ECO_PORT))/eqcheck; rm -rf $$real; mkdir -p $$real/in; \
	gatesyn ref --top fhr_port $(foreach lib,$(PORT_EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $$real/in/ref.findings -o $$real/in/ref.v \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_PORT_DESIGN)"))["files"]))') \
	  > $(ECO_LOGS)/eqcheck_ref.log 2>&1 || { tail -20 $(ECO_LOGS)/eqcheck_ref.log; exit 1; }; \
	$(PORT_EQ_STRIP) $(ECO_PORT_SYNTH) $$real/in/synth.v; \
	cp -r $(ECO_PORT)/synth/stages $$real/in/stages; \
	sed -e "s|@LIBS@|$(PORT_EQ_LIB_LIST)|; s|,]|]|" tools/eqcheck_port.yaml > $$real/in/job.yaml; \
	cd $$real && eqcheck --config in/job.yaml 2>&1 | tee run.log | grep --line-buffered -e "at work" -e Verdict; \
	status=$${PIPESTATUS[0]}; echo "eqcheck-rate-keep: RTL exit $$status"; exit $$status

# The top's own logic from the patched design, where the partition is a
# black box, so its netlist is expected to equal the release's
ECO_TOP_SYNTH := $(ECO_TOP)/synth/synth.v

$(ECO_TOP_SYNTH): $(ECO_RTL_SUM) $(TOP_SDC) tools/synth.tcl
	@mkdir -p $(ECO_TOP)/synth $(ECO_LOGS)
	@echo "synth-rate-keep: top, gatesyn, $(ECO_THREADS) threads"
	set -o pipefail; gatesyn tools/synth.tcl -design $(ECO_TOP_DESIGN) -sdc $(TOP_SDC_DIR)/func25.sdc \
	  -out $(ECO_TOP)/synth -threads $(ECO_THREADS) -blackbox fhr_port -macro_lib $(TOP_SRAM_LIB) \
	  2>&1 | tee $(ECO_LOGS)/synth_top.log
	@grep -h "FLOW-040" $(ECO_LOGS)/synth_top.log

# Picture of the new cells in the routed partition
ECO_PICTURE := $(ECO_PORT)/6_final_eco.png

.PHONY: picture-rate-keep
picture-rate-keep: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_PORT_DEF) $(PORT_FLOW)/eco_picture.py
	$(PORT_GDS_PYTHON) $(PORT_FLOW)/eco_picture.py $(ECO_PORT_DEF) $@ 2>&1 | grep "^eco picture"
	@test -s $@

# Tool-neutral name of the ECO's equivalence proof
.PHONY: equivalence-rate-keep
equivalence-rate-keep: eqcheck-rate-keep
