# EQUIVALENCE OF THE PLACED NETLIST
EQUIV_DIR := build/equiv
EQUIV_PASS := $(EQUIV_DIR)/equivalent.txt
EQUIV_SCRIPTS := tools/equiv.sh tools/equiv_netlist.tcl

# Scan is compared in functional mode only. The scan outputs are tied low in
# the RTL and are only wired up by stitching, so both sides drop them.
EQUIV_CLOCKS := clk pclk
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED_OUTPUTS := scan_out

# The check gives up after nine minutes, which counts as a failure.
EQUIV_BUDGET := 540
EQUIV_THREADS := 4

.PHONY: equiv

$(EQUIV_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$< $(RTL_FILES) $(EQUIV_SCRIPTS),'$(EQUIV_CLOCKS) $(EQUIV_CONSTANTS) $(EQUIV_REMOVED_OUTPUTS)' '$(EQUIV_BUDGET) $(SLOW_LIBS) $(EQUIV_TOOL)')

$(EQUIV_PASS): $(EQUIV_DIR)/inputs.sha
	EQUIV_CLOCKS='$(EQUIV_CLOCKS)' EQUIV_CONSTANTS='$(EQUIV_CONSTANTS)' \
	EQUIV_REMOVED_OUTPUTS='$(EQUIV_REMOVED_OUTPUTS)' EQUIV_BUDGET=$(EQUIV_BUDGET) \
	EQUIV_THREADS=$(EQUIV_THREADS) HINTS_DIR=$(SYNTH_DIR)/hints \
	  tools/equiv.sh $(PLACE_DB) $(EQUIV_DIR) 2>&1 | tee $(EQUIV_DIR)/equiv.log

equiv: $(EQUIV_PASS)
