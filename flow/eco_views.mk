# VIEWS, HAND-OFF AND PATHS OF A METAL-ONLY ECO
# The views of a patch that make eco-metal applied to the release's routed
# database, its hand-off folder and the worst paths through its pins.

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

# PATHS OF THE PATCH
# Worst setup and hold through every pin that the patch connects, in both
# modes, for the run record. Fails on a negative hold slack.
ECO_PATHS_OUT := $(ECO_METAL_DIR)/patch_paths.txt
export ECO_PATHS_OUT
.PHONY: eco-paths
eco-paths: $(ECO_METAL_FINAL_DB)
	ECO_METAL_PATCH=$(PATCH) $(PNR) scripts/eco_paths.tcl 2>&1 | tee $(ECO_METAL_DIR)/patch_paths.log
