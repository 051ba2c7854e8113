SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

include flow/settings.mk
include tools/tools.mk

# BUILD FOLDERS
SYNTH_DIR := build/synth
FLOORPLAN_DIR := build/floorplan
SCAN_DIR := build/scan
PLACE_DIR := build/place

# Macros for the RTL, such as MFNR_LANES=1 for a build of one lane.
SYNTH_DEFINES :=

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN)_synth.v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(DESIGN)_floorplan.odb
SCAN_DB := $(SCAN_DIR)/$(DESIGN)_scan.odb
PLACE_DB := $(PLACE_DIR)/$(DESIGN)_place.odb
PLACE_DEF := $(PLACE_DIR)/$(DESIGN)_place.def

export DESIGN THREADS PLATFORM_DIR TECH_LEF CELL_LEFS SRAM_LEFS SLOW_LIBS
export DONT_USE SYNTH_DONT_USE RTL_FILES FUNC_SDC
export CORE_WIDTH CORE_HEIGHT CORE_ASPECT CORE_MARGIN SITE TAP_CELL TAP_DISTANCE
export MACRO_HALO MACRO_PLACEMENT MACRO_PIN_ROOM CLOCK_CORNER_KEEPOUT
export PIN_ORDER CLOCK_PIN
export MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER SUPPLY_PIN_LAYER PLACE_DENSITY PLACE_SEED UNIT_REGIONS SPARE_PITCH SPARE_CELLS SPARE_SHARE SPARE_REACH
export UTILIZATION_TARGET UTILIZATION_TOLERANCE UTILIZATION_LIMIT
export SYNTH_DEFINES SYNTH_DIR FLOORPLAN_DIR SCAN_DIR PLACE_DIR SYNTH_NETLIST FLOORPLAN_DB SCAN_DB PLACE_DB PLACE_DEF

.PHONY: synth synth-lanes1 unit-breakdown unit-power floorplan scan place check-floorplan picture clean-flow FORCE

# INPUT STAMPS
# A stamp holds the hash of a stage's inputs and settings, and is rewritten only
# when that hash changes, so a stage reruns on new content, never on new dates.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

FLOORPLAN_SCRIPTS := flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl
SCAN_SCRIPTS := flow/common.tcl flow/scan.tcl flow/scan_swap.tcl flow/clock_gates.tcl
PLACE_SCRIPTS := flow/common.tcl flow/place.tcl flow/slices.tcl flow/slice_windows.tcl flow/regions.tcl flow/spares.tcl flow/reports.tcl

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,'$(SLOW_LIBS)' '$(SYNTH_DONT_USE)' '$(SYNTH_DEFINES)' '$(SYNTH_TOOL)')

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Trial synthesis at one lane, in a folder of its own, for the cell count.
synth-lanes1:
	$(MAKE) synth SYNTH_DIR=build/synth_lanes1 SYNTH_DEFINES=MFNR_LANES=1

# Cells, registers and area of each unit, with the scan swap taken from the
# scan stage's DEF.
unit-breakdown: $(SYNTH_NETLIST)
	python3 scripts/unit_breakdown.py --netlist $< --results $(SYNTH_DIR)/results.txt \
	  --stamp $(SYNTH_DIR)/inputs.sha --scan-def $(SCAN_DIR)/$(DESIGN)_scan.def \
	  --out doc/unit_breakdown.rst $(SLOW_LIBS)

# Power of each unit, the clock network and the macros on the sign-off's
# workload, from the routed database of a whole sign-off run. The table goes
# beside the run's record, and UNIT_POWER_BASELINE names an earlier release's
# table to compare with.
UNIT_POWER_RUN ?= build/signoff/mfnr_g125
UNIT_POWER_RELEASE ?= 1.1
UNIT_POWER_BASELINE ?=
typical_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz
TYPICAL_LIBS := $(foreach vt,RVT LVT SLVT,$(call typical_libs,$(vt)))

unit-power:
	python3 scripts/unit_power.py --run $(UNIT_POWER_RUN) --release $(UNIT_POWER_RELEASE) \
	  --limits signoff/mfnr.limits.toml --work build/unit_power/$(UNIT_POWER_RELEASE) \
	  --tsv runs/unit-power-$(UNIT_POWER_RELEASE).tsv --out doc/unit_power.rst \
	  $(if $(UNIT_POWER_BASELINE),--baseline $(UNIT_POWER_BASELINE)) $(TYPICAL_LIBS)

# FLOORPLAN, TAPS AND POWER GRID
$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(PIN_ORDER) $(SDC_FILES),'$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_ASPECT) $(CORE_MARGIN) $(SITE) $(TAP_CELL) $(TAP_DISTANCE) $(MACRO_HALO)' '$(MACRO_PLACEMENT)' '$(CLOCK_PIN)' '$(SPARE_PITCH) $(SPARE_CELLS) $(UTILIZATION_TARGET)' '$(MIN_SIGNAL_LAYER) $(MAX_SIGNAL_LAYER) $(SUPPLY_PIN_LAYER)' '$(SLOW_LIBS) $(DONT_USE) $(PNR_TOOL)')

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DB)

# SCAN SWAP AND CLOCK GATES
$(SCAN_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$< $(SCAN_SCRIPTS) $(SDC_FILES),'$(SLOW_LIBS) $(PNR_TOOL)')

$(SCAN_DB): $(SCAN_DIR)/inputs.sha
	$(PNR) flow/scan.tcl 2>&1 | tee $(SCAN_DIR)/scan.log

scan: $(SCAN_DB)

# SLICES AND GLOBAL PLACEMENT
$(PLACE_DIR)/inputs.sha: $(SCAN_DB) FORCE
	$(call stamp,$< $(PLACE_SCRIPTS) $(SDC_FILES),'$(PLACE_DENSITY) $(PLACE_SEED) $(DONT_USE) $(SLOW_LIBS) $(PNR_TOOL)' '$(SPARE_PITCH) $(SPARE_CELLS) $(MACRO_PIN_ROOM)' '$(UNIT_REGIONS)')

$(PLACE_DB): $(PLACE_DIR)/inputs.sha
	$(PNR) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log

place: $(PLACE_DB)

# CHECKS AND PICTURE
check-floorplan: $(PLACE_DB)
	CHECK_DEF=$(PLACE_DEF) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(PLACE_DIR)/check_floorplan.log

# The picture is drawn large, since smaller views leave out the cells, and
# then shrunk for the documents.
picture: $(PLACE_DB)
	PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$(PLACE_DIR)/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(PLACE_DIR)/picture.log
	python3 scripts/shrink_png.py $(PLACE_DIR)/layout_full.png doc/layout.png 3

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(SCAN_DIR) $(PLACE_DIR)

FORCE:

# BACK END
include flow/backend.mk
include flow/eco_metal.mk
include flow/eco_views.mk
include flow/handoff.mk
include flow/congestion.mk

# The routed layout's picture for the README, drawn as the placed one.
picture-final: $(FINAL_DB)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FINAL_DIR)/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(FINAL_DIR)/picture.log
	python3 scripts/shrink_png.py $(FINAL_DIR)/layout_full.png doc/layout_final.png 3

# The routed signal layers. Drawn at twice the width and shrunk twice as far,
# so that the density of the wires shows as shading.
.PHONY: picture-route path-excerpt
picture-route: $(FINAL_DB)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FINAL_DIR)/layout_route_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture_route.tcl 2>&1 | tee $(FINAL_DIR)/picture_route.log
	python3 scripts/shrink_png.py $(FINAL_DIR)/layout_route_full.png doc/layout_route.png 6

# The routed placement with the spare clusters in their own colour
.PHONY: picture-spares
picture-spares: $(FINAL_DB)
	python3 scripts/spare_picture.py $(FINAL_DEF) doc/layout_spares.png --lef $(CELL_LEFS) $(SRAM_LEFS)

# Worst paths of a sign-off run, for its run record
PATH_EXCERPT_RUN ?= build/signoff/mfnr_g125
PATH_EXCERPT_OUT ?= build/path_excerpt.txt
path-excerpt:
	python3 scripts/path_excerpt.py $(PATH_EXCERPT_RUN) -o $(PATH_EXCERPT_OUT)
	cat $(PATH_EXCERPT_OUT)

# MODEL AND VECTORS
.PHONY: model-check vectors unit bench bench-lanes1 early signoff release

model-check:
	python3 model/mfnr_model.py --self-check

# UNIT BENCHES
unit:
	python3 tests/unit/run.py
	bash tests/unit/run_unit.sh

vectors:
	python3 model/make_vectors.py

# The top-level testbench on a one-lane build. Its throughput figure is
# printed but not judged, since one lane misses the bound.
bench-lanes1:
	bash scripts/bench_lanes1.sh

# SIGN-OFF
# Each run writes to its own folder, since a run empties its folder first.
# The layout is built for the 1.25 GHz grade (signoff/mfnr_g125.toml) and
# judged unchanged at the 1.125 GHz grade of the locked limits
# (signoff/mfnr.toml, make signoff-1125).
SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIG ?= signoff/mfnr_g125.toml
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

# SIGNOFF_ARGS=--release holds the run to the release bars: every check, and
# nothing may be open.
SIGNOFF_ARGS ?=

signoff: final backend-checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

.PHONY: signoff-1125
signoff-1125: final backend-checks
	signoff run signoff/mfnr.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/mfnr

# SPEED GRADES
# The 1.25 GHz grade's limits may differ from the locked ones only in the clk
# period; the check also refuses three bad copies.
.PHONY: grade-limits
grade-limits:
	bash tests/grade_limits/run.sh

# RELEASE RUN
# On a clean checkout with build/ empty: the whole sign-off run of the 1.25 GHz
# grade at the release bars, the same layout's run at the locked 888.8 ps at
# the release bars, then the hand-off folder, written and read back.
release:
	$(MAKE) signoff SIGNOFF_ARGS=--release
	$(MAKE) signoff-1125 SIGNOFF_ARGS=--release
	$(MAKE) handoff
	$(MAKE) handoff-readback

# OWN MUTANTS OF THE TAG_ERR CLEAR
# Each mutant of the clear's own lines (release 1.3.1), built and run on the
# bench runs that hold its checks; fails on a survivor that is not listed as
# equivalent.
.PHONY: tag-clear-mutants
tag-clear-mutants:
	python3 tests/tag_clear_mutants/run_mutants.py

# EQUIVALENCE
include tools/equiv.mk

# OWN PROOFS
include tests/product_proof/product_proof.mk
include tests/mutant_proof/mutant_proof.mk
