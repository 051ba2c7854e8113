# METAL-ONLY ECO
# The patch rewires placed cells of the release's routed database, and the
# final views are written by flow/final.tcl into the ECO's own folder.
ECO_METAL_DIR := build/eco_metal
ECO_METAL_START := $(FINAL_DB)
ECO_METAL_START_SPEF := $(FINAL_SPEF)
ECO_METAL_DB := $(ECO_METAL_DIR)/$(DESIGN)_eco_metal.odb
ECO_METAL_FINAL_DB := $(ECO_METAL_DIR)/$(DESIGN)_final.odb
ECO_METAL_SCRIPTS := flow/eco_metal.tcl $(FINAL_SCRIPTS)
# The rehearsal patch by default, so that the targets behind the ECO's views
# (eco-checks, eco-paths, eco-handoff) find the views up to date without
# naming it again.
PATCH ?= eco/rehearsal.patch

export ECO_METAL_DIR ECO_METAL_START ECO_METAL_START_SPEF

.PHONY: eco-metal

# The patch is checked first, so that a missing one stops make before it
# rebuilds the release.
ifneq ($(filter eco-metal,$(MAKECMDGOALS)),)
ifeq ($(PATCH),)
$(error eco-metal needs PATCH=FILE)
endif
endif

$(ECO_METAL_DIR)/inputs.sha: $(PATCH) $(ECO_METAL_START) FORCE
	$(call stamp,$(PATCH) $(ECO_METAL_START) $(ECO_METAL_START_SPEF) $(ECO_METAL_SCRIPTS) $(SDC_FILES),'$(PATCH)' '$(ROUTE_ITERATIONS) $(ROUTE_SEED)' '$(PHYSICAL_CELLS)' '$(CELL_GDS) $(GDS_ALLOW_EMPTY_CELLS)' '$(SLOW_LIBS) $(FAST_CELL_LIBS) $(PNR_TOOL)')

# Views of an earlier patch are removed first, so that a failed run leaves
# nothing that sign-off could take for its result.
$(ECO_METAL_FINAL_DB): $(ECO_METAL_DIR)/inputs.sha
	rm -f $(ECO_METAL_DB) $(ECO_METAL_DIR)/$(DESIGN)_final.* $(ECO_METAL_DIR)/$(DESIGN).gds
	ECO_METAL_PATCH=$(PATCH) $(PNR) flow/eco_metal.tcl 2>&1 | tee $(ECO_METAL_DIR)/eco_metal.log
	RECOVER_DB=$(ECO_METAL_DB) FINAL_DIR=$(ECO_METAL_DIR) FINAL_DEF=$(ECO_METAL_DIR)/$(DESIGN)_final.def \
	  FINAL_SPEF=$(ECO_METAL_DIR)/$(DESIGN)_final.spef $(PNR) flow/final.tcl 2>&1 | tee $(ECO_METAL_DIR)/final.log

eco-metal: $(ECO_METAL_FINAL_DB)
include flow/eco_checks.mk
