# BUILD FOLDERS
STITCH_DIR := build/stitch
CTS_DIR := build/cts
ROUTE_DIR := build/route
ECO_DIR := build/eco
RECOVER_DIR := build/recover
FINAL_DIR := build/final
VIEWS_DIR := build/views
SIM_DIR := build/sim

STITCH_DB := $(STITCH_DIR)/$(DESIGN)_stitch.odb
CTS_DB := $(CTS_DIR)/$(DESIGN)_cts.odb
ROUTE_DB := $(ROUTE_DIR)/$(DESIGN)_route.odb
ECO_DB := $(ECO_DIR)/$(DESIGN)_eco.odb
RECOVER_DB := $(RECOVER_DIR)/$(DESIGN)_recover.odb
FINAL_DB := $(FINAL_DIR)/$(DESIGN)_final.odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN)_final.def
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN)_final.v
FINAL_SPEF := $(FINAL_DIR)/$(DESIGN)_final.spef
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN).lef

# CORNERS
# Hold is repaired at the fast corner, and the clock tree check reads the
# typical one as well. The SRAMs' single view serves every corner.
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
FAST_CELL_LIBS := $(call corner_libs,LVT,FF) $(call corner_libs,SLVT,FF)
TYPICAL_CELL_LIBS := $(call corner_libs,LVT,TT) $(call corner_libs,SLVT,TT)
SLOW_CELL_LIBS := $(call corner_libs,LVT,SS) $(call corner_libs,SLVT,SS)
SHIFT_SDC := constraints/mfnr_shift.sdc

# SCAN STITCHING
# Seven chains on clk and one on pclk, in port order.
SCAN_CHAIN_CLOCKS := clk clk clk clk clk clk clk pclk
SCAN_BAND_HEIGHT := 1.08
SCAN_OUT_GATE := AND2x2_ASAP7_75t_L
PORT_BUFFER_CELL := BUFx4_ASAP7_75t_L

# CLOCK TREE
CLOCK_TRUNK_CELL := BUFx16f_ASAP7_75t_SL
CLOCK_ROOT_CELL := BUFx16f_ASAP7_75t_SL
CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# Repair margins in ps, hold at the fast corner.
SETUP_MARGIN := 10
HOLD_MARGIN := 10

# ROUTING
MIN_CLOCK_LAYER := M5
MAX_CLOCK_LAYER := M6
ROUTING_ADJUSTMENT := 0.25
# Detailed routing starts only from a setup miss on global routes under
# this many ps, about 5% of the period.
ROUTE_SETUP_LIMIT := 45
ROUTE_ITERATIONS := 64
ROUTE_SEED := 1
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# REPAIR ROUND
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 5

# LEAKAGE RECOVERY
# SLVT cells whose worst path keeps this many ps at SS go to LVT.
RECOVER_SETUP_MARGIN := 25

# FINAL VIEWS
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L $(FILL_CELLS)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY_CELLS := fake.*
VIEW_CORNERS := ss ff

# POST-LAYOUT CHECKS
# Limits in ps and in percent of cells. The limits hold for CLOCK_PIN, and
# the other clocks of the clock tree check are measured alone.
CLOCK_INSERTION_LIMIT := 350
CLOCK_SKEW_LIMIT := 80
SLVT_LIMIT := 32
CLOCK_TREE_CLOCKS := clk pclk

export STITCH_DIR CTS_DIR ROUTE_DIR ECO_DIR RECOVER_DIR FINAL_DIR VIEWS_DIR SIM_DIR
export STITCH_DB CTS_DB ROUTE_DB ECO_DB RECOVER_DB FINAL_DB FINAL_DEF FINAL_NETLIST FINAL_SPEF FINAL_GDS
export SRAM_CELLS SRAM_LIBS FAST_CELL_LIBS TYPICAL_CELL_LIBS SLOW_CELL_LIBS SHIFT_SDC FLOW_HOME
export SCAN_CHAIN_CLOCKS SCAN_BAND_HEIGHT SCAN_OUT_GATE PORT_BUFFER_CELL CLOCK_PIN
export CLOCK_TRUNK_CELL CLOCK_ROOT_CELL CLOCK_BUFFERS SETUP_MARGIN HOLD_MARGIN CTS_TOOL_ARGS
export MIN_CLOCK_LAYER MAX_CLOCK_LAYER ROUTING_ADJUSTMENT ROUTE_SETUP_LIMIT ROUTE_ITERATIONS ROUTE_SEED FILL_CELLS
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN RECOVER_SETUP_MARGIN
export PHYSICAL_CELLS CELL_GDS GDS_ALLOW_EMPTY_CELLS VIEW_CORNERS
export CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT SLVT_LIMIT CLOCK_TREE_CLOCKS

.PHONY: stitch cts route eco recover swap-leakage final views check-floorplan-final check-clock-tree check-slvt slice-slack scan-shift-sim four-state-sim four-state-sim-unknown-read bench-unknown-read backend-checks clean-backend

STITCH_SCRIPTS := flow/scan_stitch.tcl flow/common.tcl
CTS_SCRIPTS := flow/cts.tcl flow/scenes.tcl flow/common.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/scenes.tcl flow/common.tcl
ECO_SCRIPTS := flow/eco.tcl flow/scenes.tcl flow/common.tcl
RECOVER_SCRIPTS := flow/recover.tcl flow/scenes.tcl flow/common.tcl
FINAL_SCRIPTS := flow/final.tcl flow/scenes.tcl flow/common.tcl

# SCAN STITCHING
$(STITCH_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$< $(STITCH_SCRIPTS) $(SDC_FILES),'$(SCAN_CHAIN_CLOCKS) $(SCAN_BAND_HEIGHT) $(SCAN_OUT_GATE) $(PORT_BUFFER_CELL)' '$(DONT_USE) $(SLOW_LIBS) $(PNR_TOOL)')

$(STITCH_DB): $(STITCH_DIR)/inputs.sha
	$(PNR) flow/scan_stitch.tcl 2>&1 | tee $(STITCH_DIR)/stitch.log

stitch: $(STITCH_DB)

# CLOCK TREE
$(CTS_DIR)/inputs.sha: $(STITCH_DB) FORCE
	$(call stamp,$< $(CTS_SCRIPTS) $(SDC_FILES),'$(CLOCK_TRUNK_CELL) $(CLOCK_ROOT_CELL) $(CLOCK_BUFFERS) $(CTS_TOOL_ARGS)' '$(SETUP_MARGIN) $(HOLD_MARGIN)' '$(DONT_USE) $(SLOW_LIBS) $(FAST_CELL_LIBS) $(PNR_TOOL)')

$(CTS_DB): $(CTS_DIR)/inputs.sha
	$(PNR) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log

cts: $(CTS_DB)

# ROUTING
$(ROUTE_DIR)/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$< $(ROUTE_SCRIPTS) $(SDC_FILES),'$(MIN_SIGNAL_LAYER) $(MAX_SIGNAL_LAYER) $(MIN_CLOCK_LAYER) $(MAX_CLOCK_LAYER) $(ROUTING_ADJUSTMENT)' '$(ROUTE_SETUP_LIMIT) $(ROUTE_ITERATIONS) $(ROUTE_SEED) $(FILL_CELLS)' '$(SETUP_MARGIN) $(HOLD_MARGIN) $(DONT_USE) $(SLOW_LIBS) $(FAST_CELL_LIBS) $(PNR_TOOL)')

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha
	$(PNR) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log

route: $(ROUTE_DB)

# REPAIR ROUND ON THE ROUTED DESIGN
$(ECO_DIR)/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$< $(ECO_SCRIPTS) $(SDC_FILES),'$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ROUTE_ITERATIONS) $(ROUTE_SEED) $(FILL_CELLS)' '$(DONT_USE) $(SLOW_LIBS) $(FAST_CELL_LIBS) $(PNR_TOOL)')

$(ECO_DB): $(ECO_DIR)/inputs.sha
	$(PNR) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log

eco: $(ECO_DB)

# LEAKAGE RECOVERY ON THE ROUTED DESIGN
$(RECOVER_DIR)/inputs.sha: $(ECO_DB) FORCE
	$(call stamp,$< $(RECOVER_SCRIPTS) $(SDC_FILES),'$(RECOVER_SETUP_MARGIN)' '$(SLOW_LIBS) $(FAST_CELL_LIBS) $(PNR_TOOL)')

$(RECOVER_DB): $(RECOVER_DIR)/inputs.sha
	$(PNR) flow/recover.tcl 2>&1 | tee $(RECOVER_DIR)/recover.log

recover: $(RECOVER_DB)

# Typical leakage of the cells that the recovery moved, before and after
swap-leakage: $(RECOVER_DB)
	python3 scripts/swap_leakage.py $(RECOVER_DIR)/swapped.txt $(LIB_DIR)

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
$(FINAL_DIR)/inputs.sha: $(RECOVER_DB) FORCE
	$(call stamp,$< $(FINAL_SCRIPTS) $(SDC_FILES),'$(PHYSICAL_CELLS)' '$(CELL_GDS) $(GDS_ALLOW_EMPTY_CELLS)' '$(SLOW_LIBS) $(FAST_CELL_LIBS) $(PNR_TOOL)')

$(FINAL_DB): $(FINAL_DIR)/inputs.sha
	$(PNR) flow/final.tcl 2>&1 | tee $(FINAL_DIR)/final.log

final: $(FINAL_DB)

# ABSTRACT VIEWS
$(VIEWS_DIR)/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$< flow/final.tcl $(SDC_FILES),'$(VIEW_CORNERS)' '$(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(SRAM_LIBS) $(PNR_TOOL)')

$(VIEWS_LEF): $(VIEWS_DIR)/inputs.sha
	VIEW_CORNER=ss VIEW_LIBS='$(SLOW_CELL_LIBS)' $(PNR) flow/final.tcl 2>&1 | tee $(VIEWS_DIR)/views_ss.log
	VIEW_CORNER=ff VIEW_LIBS='$(FAST_CELL_LIBS)' $(PNR) flow/final.tcl 2>&1 | tee $(VIEWS_DIR)/views_ff.log

views: $(VIEWS_LEF)

# POST-LAYOUT CHECKS
# Each check reads the views of one layout, the final one unless the CHECK_
# variables name another (flow/eco_checks.mk), and keeps its stamp, log and
# result in a folder of its own under CHECK_DIR. The result is a copy of the
# log, written only when the check passes, so a check reruns after a change
# of what it reads or after a failure, and never for a date alone.
CHECK_DIR := $(FINAL_DIR)/checks
CHECK_START := $(FINAL_DB)
CHECK_LAYOUT_DIR := $(FINAL_DIR)
CHECK_LAYOUT_DEF = $(CHECK_LAYOUT_DIR)/$(DESIGN)_final.def
CHECK_LAYOUT_SPEF = $(CHECK_LAYOUT_DIR)/$(DESIGN)_final.spef
CHECK_LAYOUT_NETLIST = $(CHECK_LAYOUT_DIR)/$(DESIGN)_final.v
CHECK_SCAN_CHAINS := $(STITCH_DIR)/scan_chains.txt
CHECK_SIM_DIR := $(SIM_DIR)
# A layout whose spare cells are all unused, for a layout after a metal ECO
CHECK_SPARE_REFERENCE :=

CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
CHECK_TIMING_SETTINGS = '$(SLOW_CELL_LIBS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS) $(SRAM_LIBS) $(PNR_TOOL)'
CHECK_RESULTS := $(foreach check,floorplan clock_tree slvt slice_slack scan_shift_sim four_state_sim four_state_sim_unknown,$(CHECK_DIR)/$(check)/passed)

# Runs a check with its log in the check's folder, then keeps the log as the
# result. The shell stops at the first failure, the pipe included.
define run_check
	rm -f $@
	$(1) 2>&1 | tee $(@D)/check.log
	cp $(@D)/check.log $@
endef

# The floorplan, pin and slice check of the placed design, again on the
# routed one, since repair and the router could move a pin or a register.
$(CHECK_DIR)/floorplan/inputs.sha: $(CHECK_START) FORCE
	$(call stamp,$(CHECK_LAYOUT_DEF) $(CHECK_SPARE_REFERENCE) scripts/check_floorplan.tcl flow/slice_windows.tcl $(PIN_ORDER) $(FLOORPLAN_DIR)/utilization.txt signoff/$(DESIGN).limits.toml $(CHECK_LEFS),'$(CORE_WIDTH) $(CORE_HEIGHT) $(UTILIZATION_TARGET) $(UTILIZATION_TOLERANCE) $(UTILIZATION_LIMIT)' '$(MACRO_PLACEMENT)' '$(MACRO_HALO) $(MACRO_PIN_ROOM) $(CLOCK_CORNER_KEEPOUT) $(CLOCK_PIN)' '$(MAX_SIGNAL_LAYER) $(SUPPLY_PIN_LAYER) $(SPARE_SHARE) $(SPARE_REACH)')

$(CHECK_DIR)/floorplan/passed: $(CHECK_DIR)/floorplan/inputs.sha
	$(call run_check,CHECK_DEF=$(CHECK_LAYOUT_DEF) SPARE_REFERENCE_DEF=$(CHECK_SPARE_REFERENCE) openroad -no_init -exit scripts/check_floorplan.tcl)

$(CHECK_DIR)/clock_tree/inputs.sha: $(CHECK_START) FORCE
	$(call stamp,$(CHECK_LAYOUT_DEF) $(CHECK_LAYOUT_SPEF) scripts/check_clock_tree.tcl $(SDC_FILES) $(CHECK_LEFS),'$(CLOCK_PIN) $(CLOCK_TREE_CLOCKS) $(CLOCK_INSERTION_LIMIT) $(CLOCK_SKEW_LIMIT) $(SRAM_CELLS)' $(CHECK_TIMING_SETTINGS))

$(CHECK_DIR)/clock_tree/passed: $(CHECK_DIR)/clock_tree/inputs.sha
	$(call run_check,FINAL_DEF=$(CHECK_LAYOUT_DEF) FINAL_SPEF=$(CHECK_LAYOUT_SPEF) $(PNR) scripts/check_clock_tree.tcl)

$(CHECK_DIR)/slvt/inputs.sha: $(CHECK_START) FORCE
	$(call stamp,$(CHECK_LAYOUT_DEF) scripts/check_slvt.py,'$(SLVT_LIMIT)')

$(CHECK_DIR)/slvt/passed: $(CHECK_DIR)/slvt/inputs.sha
	$(call run_check,python3 scripts/check_slvt.py $(CHECK_LAYOUT_DEF) $(SLVT_LIMIT))

# Worst setup at SS and hold at FF of every path that starts or ends at a
# slice register, one run per corner and mode.
$(CHECK_DIR)/slice_slack/inputs.sha: $(CHECK_START) FORCE
	$(call stamp,$(CHECK_LAYOUT_DEF) $(CHECK_LAYOUT_SPEF) scripts/slice_slack.py scripts/slice_slack.tcl flow/slice_windows.tcl $(SDC_FILES) $(CHECK_LEFS),$(CHECK_TIMING_SETTINGS))

$(CHECK_DIR)/slice_slack/passed: $(CHECK_DIR)/slice_slack/inputs.sha
	$(call run_check,FINAL_DEF=$(CHECK_LAYOUT_DEF) FINAL_SPEF=$(CHECK_LAYOUT_SPEF) python3 scripts/slice_slack.py $(@D)/slice_slack.txt -- $(PNR))

$(CHECK_DIR)/scan_shift_sim/inputs.sha: $(CHECK_START) $(CHECK_SCAN_CHAINS) FORCE
	$(call stamp,$(CHECK_LAYOUT_NETLIST) $(CHECK_SCAN_CHAINS) scripts/scan_shift_sim.sh scripts/scan_shift_sim.sv tb/cells/ICGx2_ASAP7_75t_SL.sv $(wildcard tb/macros/*.sv),'$(SLOW_CELL_LIBS)')

$(CHECK_DIR)/scan_shift_sim/passed: $(CHECK_DIR)/scan_shift_sim/inputs.sha
	$(call run_check,scripts/scan_shift_sim.sh $(CHECK_LAYOUT_NETLIST) $(CHECK_SCAN_CHAINS) $(CHECK_SIM_DIR)/scan)

$(CHECK_DIR)/four_state_sim/inputs.sha: $(CHECK_START) FORCE
	$(call stamp,$(CHECK_LAYOUT_NETLIST) scripts/four_state_sim.sh scripts/four_state_sim.sv $(wildcard tb/macros/*.sv),'$(PLATFORM_DIR)' '$(SIM)')

$(CHECK_DIR)/four_state_sim/passed: $(CHECK_DIR)/four_state_sim/inputs.sha
	$(call run_check,SIMULATOR='$(SIM)' scripts/four_state_sim.sh $(CHECK_LAYOUT_NETLIST) $(CHECK_SIM_DIR)/four_state)

# The same run with macro models whose read data is unknown after a cycle
# without a read, and the top-level testbench with those models.
$(CHECK_DIR)/four_state_sim_unknown/inputs.sha: $(CHECK_START) FORCE
	$(call stamp,$(CHECK_LAYOUT_NETLIST) scripts/four_state_sim.sh scripts/four_state_sim.sv $(wildcard tb/macros_unknown/*.sv),'$(PLATFORM_DIR)' '$(SIM)')

$(CHECK_DIR)/four_state_sim_unknown/passed: $(CHECK_DIR)/four_state_sim_unknown/inputs.sha
	$(call run_check,MACRO_MODELS=tb/macros_unknown SIMULATOR='$(SIM)' scripts/four_state_sim.sh $(CHECK_LAYOUT_NETLIST) $(CHECK_SIM_DIR)/four_state_unknown)

check-floorplan-final: $(CHECK_DIR)/floorplan/passed
check-clock-tree: $(CHECK_DIR)/clock_tree/passed
check-slvt: $(CHECK_DIR)/slvt/passed
slice-slack: $(CHECK_DIR)/slice_slack/passed
scan-shift-sim: $(CHECK_DIR)/scan_shift_sim/passed
four-state-sim: $(CHECK_DIR)/four_state_sim/passed
four-state-sim-unknown-read: $(CHECK_DIR)/four_state_sim_unknown/passed

bench-unknown-read:
	bash scripts/bench_unknown_read.sh

backend-checks: $(CHECK_RESULTS)

clean-backend:
	rm -rf $(STITCH_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(RECOVER_DIR) $(FINAL_DIR) $(VIEWS_DIR) $(SIM_DIR)
