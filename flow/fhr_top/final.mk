# fhr_top final layout

TOP_FINAL_DEF := $(TOP_BUILD)/6_final.def
TOP_FINAL_GDS := $(TOP_BUILD)/6_final.gds
TOP_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

.PHONY: final-top

final-top: $(TOP_FINAL_GDS)

# Take the filled DEF as the final one
$(TOP_FINAL_DEF): $(TOP_ROUTED_DEF)
	@echo "final-top: $< as $@"
	cp $< $@

# Merge the final DEF with the cell and partition layouts
# The kit ships the ring SRAM with no layout, so its cell stays empty.
$(TOP_FINAL_GDS): $(TOP_FINAL_DEF) $(PORT_FINAL_GDS) $(PORT_FLOW)/gds.py
	@mkdir -p $(TOP_LOGS)
	@rm -f $@
	set -o pipefail; RESULTS_DIR=$(TOP_BUILD) GDS_DESIGN=fhr_top \
	  GDS_LEFS="$(TOP_SRAM_LEF) $(TOP_VIEWS)/fhr_port.lef" GDS_MACROS=$(PORT_FINAL_GDS) \
	  GDS_ALLOW_EMPTY='fakeram7_256x256' $(PORT_GDS_PYTHON) $(PORT_FLOW)/gds.py 2>&1 | tee $(TOP_LOGS)/gds.log
	@test -s $@
