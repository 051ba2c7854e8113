# POST-LAYOUT CHECKS OF A METAL ECO
# The own post-layout checks of the back end, run on the views that
# make eco-metal wrote, in a folder of their own. The ECO is not rebuilt here.
# Its spare cells are judged against the release's layout, whose spares are
# all unused, and the scan chains are traced again from its netlist, since
# the ECO may lengthen them.
ECO_CHECKS_DIR := build/eco_checks
ECO_CHECKS_NETLIST := $(ECO_METAL_DIR)/$(DESIGN)_final.v
ECO_SCAN_CHAINS := $(ECO_CHECKS_DIR)/scan_chains.txt

.PHONY: eco-checks eco-scan-trace

# SCAN CHAINS
# The chain file is written only when every chain runs unbroken from its
# scan input to its scan output on the clock of its domain.
$(ECO_CHECKS_DIR)/scan_trace/inputs.sha: FORCE
	$(call stamp,$(ECO_CHECKS_NETLIST) $(STITCH_DIR)/scan_chains.txt scripts/trace_scan_chains.py $(CELL_LEFS) $(SRAM_LEFS),'$(SCAN_CHAIN_CLOCKS)' '$(SCAN_OUT_GATE)')

$(ECO_SCAN_CHAINS): $(ECO_CHECKS_DIR)/scan_trace/inputs.sha
	rm -f $@ $(@D)/scan_trace/passed
	python3 scripts/trace_scan_chains.py $(ECO_CHECKS_NETLIST) --lef $(CELL_LEFS) $(SRAM_LEFS) \
	  --clocks '$(SCAN_CHAIN_CLOCKS)' --gate $(SCAN_OUT_GATE) --compare $(STITCH_DIR)/scan_chains.txt \
	  --out $@.new 2>&1 | tee $(@D)/scan_trace/check.log
	cp $(@D)/scan_trace/check.log $(@D)/scan_trace/passed
	mv $@.new $@

eco-scan-trace: $(ECO_SCAN_CHAINS)

# THE CHECKS
# The rules of the back end's checks, with the ECO's views and folder.
eco-checks:
	@test -r $(ECO_METAL_DIR)/$(DESIGN)_final.def || { echo "FAIL no ECO views in $(ECO_METAL_DIR): run make eco-metal PATCH=FILE first"; exit 1; }
	$(MAKE) backend-checks CHECK_DIR=$(ECO_CHECKS_DIR) CHECK_START= CHECK_LAYOUT_DIR=$(ECO_METAL_DIR) \
	  CHECK_SCAN_CHAINS=$(ECO_SCAN_CHAINS) CHECK_SIM_DIR=$(ECO_CHECKS_DIR)/sim CHECK_SPARE_REFERENCE=$(FINAL_DEF)
