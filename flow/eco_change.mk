# FUNCTIONAL CHANGE AS AN ECO
# The frozen release keeps its RTL and testbench in rtl/ and tb/, so that make
# rebuilds its database. A change asked for as an ECO is a patch in eco/,
# applied here to a copy, and synthesized into a folder of its own; the
# metal-only patch of the same folder then rewires the release's layout.
ECO_CHANGE ?= eco/tag_err_w1c
ECO_RTL_DIR := build/eco_rtl
ECO_SYNTH_DIR := build/eco_synth
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/rtl/%,$(RTL_FILES))
ECO_TESTBENCH := $(ECO_RTL_DIR)/tb/mfnr_tb.sv

.PHONY: eco-rtl eco-synth

$(ECO_RTL_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) tb/mfnr_tb.sv $(wildcard $(ECO_CHANGE)/rtl.patch $(ECO_CHANGE)/tb.patch),'$(ECO_CHANGE)')

# The copy is made afresh, and a patch that does not apply exactly stops make.
$(ECO_TESTBENCH): $(ECO_RTL_DIR)/inputs.sha
	rm -rf $(ECO_RTL_DIR)/rtl $(ECO_RTL_DIR)/tb
	mkdir -p $(ECO_RTL_DIR)/tb
	cp -r rtl $(ECO_RTL_DIR)/rtl
	cp tb/mfnr_tb.sv $(ECO_RTL_DIR)/tb/
	patch -p1 -d $(ECO_RTL_DIR) -F 0 --no-backup-if-mismatch < $(ECO_CHANGE)/rtl.patch
	if [ -f $(ECO_CHANGE)/tb.patch ]; then patch -p1 -d $(ECO_RTL_DIR) -F 0 --no-backup-if-mismatch < $(ECO_CHANGE)/tb.patch; fi

eco-rtl: $(ECO_TESTBENCH)

# The synthesis stage's own rule, run with the copy's files and folder, decides
# by content whether to run; a rule of this file for the same netlist would
# call itself.
eco-synth: $(ECO_TESTBENCH)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES='$(ECO_RTL_FILES)'

# BASE OF THE ECO
# The ECO starts from the routed database of release 1.3, which make rebuilds
# from the unchanged RTL and scripts. Its routed DEF must equal, byte for
# byte, that of the release 1.3 run (runs/release-1.3.rst), whose SHA-256 is
# given here.
ECO_BASE_DEF_SHA256 := 91890423f0025b85b263282d5731d1e5fa1c9c318ff181d5336627026d0f3304

.PHONY: eco-base-check
eco-base-check: $(FINAL_DB)
	@built=$$(sha256sum < $(FINAL_DEF) | cut -c1-64); \
	if [ "$$built" != "$(ECO_BASE_DEF_SHA256)" ]; then \
	  echo "FAIL eco-base-check: $(FINAL_DEF) has SHA-256 $$built, not that of release 1.3 ($(ECO_BASE_DEF_SHA256))"; exit 1; \
	fi; \
	echo "PASS eco-base-check: $(FINAL_DEF) equals the routed DEF of release 1.3 ($$built)"

# VIEWS AND HAND-OFF OF THE ECO
# The block's views are written from the ECO's final database as from the
# release's, into a folder of their own. The abstract must equal the base's,
# since a metal-only change keeps the outline, pins and obstructions.
ECO_VIEWS_DIR := build/eco_views
ECO_VIEWS_LEF := $(ECO_VIEWS_DIR)/$(DESIGN).lef
eco_view = FINAL_DIR=$(ECO_METAL_DIR) FINAL_DB=$(ECO_METAL_FINAL_DB) FINAL_SPEF=$(ECO_METAL_DIR)/$(DESIGN)_final.spef \
  VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_CORNER=$(1) VIEW_LIBS='$(2)' $(PNR) flow/final.tcl 2>&1 | tee $(ECO_VIEWS_DIR)/views_$(1).log

.PHONY: eco-views eco-handoff eco-lef-check

$(ECO_VIEWS_DIR)/inputs.sha: $(ECO_METAL_FINAL_DB) FORCE
	$(call stamp,$< flow/final.tcl $(SDC_FILES),'$(VIEW_CORNERS)' '$(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(SRAM_LIBS) $(PNR_TOOL)')

$(ECO_VIEWS_LEF): $(ECO_VIEWS_DIR)/inputs.sha
	$(call eco_view,ss,$(SLOW_CELL_LIBS))
	$(call eco_view,ff,$(FAST_CELL_LIBS))

eco-views: $(ECO_VIEWS_LEF)

eco-lef-check: $(ECO_VIEWS_LEF) $(VIEWS_LEF)
	@if cmp -s $(ECO_VIEWS_LEF) $(VIEWS_LEF); then \
	  echo "PASS eco-lef-check: the ECO's abstract equals the base's ($(VIEWS_LEF))"; \
	else \
	  diff $(VIEWS_LEF) $(ECO_VIEWS_LEF) | head -20; \
	  echo "FAIL eco-lef-check: the ECO's abstract differs from the base's"; exit 1; \
	fi

# The hand-off folder of the ECO release, read back as the release's is.
eco-handoff: $(ECO_VIEWS_LEF) eco-lef-check
	$(MAKE) --no-print-directory handoff handoff-readback HANDOFF_FINAL_DIR=$(ECO_METAL_DIR) HANDOFF_VIEWS_DIR=$(ECO_VIEWS_DIR)

# OWN MUTANTS OF THE CHANGE
# Each mutant of the change's own lines, built and run on the bench runs that
# hold its checks; fails on a survivor that is not listed as equivalent.
.PHONY: tag-clear-mutants
tag-clear-mutants: $(ECO_TESTBENCH)
	python3 tests/tag_clear_mutants/run_mutants.py

# PATHS OF THE PATCH
# Worst setup and hold through every pin that the patch connects, in both
# modes, for the run record. Fails on a negative hold slack.
ECO_PATHS_OUT := $(ECO_METAL_DIR)/patch_paths.txt
export ECO_PATHS_OUT
.PHONY: eco-paths
eco-paths: $(ECO_METAL_FINAL_DB)
	ECO_METAL_PATCH=$(PATCH) $(PNR) scripts/eco_paths.tcl 2>&1 | tee $(ECO_METAL_DIR)/patch_paths.log
