# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_CELLS := fakeram7_128x64 fakeregfile_128x64 fakeram_256x64
SRAM_LEFS := $(foreach cell,$(SRAM_CELLS),$(LEF_DIR)/$(cell).lef)
SRAM_LIBS := $(foreach cell,$(SRAM_CELLS),$(LIB_DIR)/$(cell).lib)

# The first file sets the time unit (ps), so the SRAM views, in ns, come last.
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SLOW_LIBS := $(call slow_libs,LVT) $(call slow_libs,SLVT) $(SRAM_LIBS)

# DFFHQx4 has no scan twin, scan flops and clock gates come only from the
# netlist and the scan swap, and the thinnest cells crowd the pins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*
# Synthesis maps to LVT alone; repair may reach for SLVT. Synthesis may use
# the LVT clock gate, for the banks that it gates.
SYNTH_DONT_USE := $(filter-out ICG*,$(DONT_USE)) *_ASAP7_75t_SL

# DESIGN
DESIGN := mfnr
RTL_FILES := rtl/mfnr_pkg.sv $(filter-out rtl/mfnr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/mfnr_func.sdc
SDC_FILES := $(FUNC_SDC) constraints/mfnr_shift.sdc constraints/mfnr_clocks.sdc constraints/mfnr_interface.sdc
THREADS := 6

# FLOORPLAN
# Macros, pins and slice windows are planned for the outline below, release
# 1.3's, derived at 53% starting utilization and 1.2:1 (the floorplan document
# gives the derivation). The floorplan stage stops if the netlist starts
# outside 53% +- 2 in it.
CORE_WIDTH := 186.624
CORE_HEIGHT := 155.52
CORE_ASPECT := 1.2
CORE_MARGIN := 2.16
UTILIZATION_TARGET := 53
UTILIZATION_TOLERANCE := 2
UTILIZATION_LIMIT := 70
SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25
MACRO_HALO := 2.0
MACRO_PIN_ROOM := 8.0
CLOCK_CORNER_KEEPOUT := 20.0

# Instance, core edge, offset from the west core edge in um, orientation.
# Offsets keep the alignment of release 1.2 to the site and M5 grids, so each
# moved by whole steps of 0.432 um.
MACRO_PLACEMENT := \
  u_tr0.u_macro:north:52.056:MY \
  u_tr1.u_macro:south:52.056:MY \
  u_ref.u_macro:north:96.984:MY \
  u_acc0.u_macro:north:122.040:MY \
  u_acc2.u_macro:south:122.040:MY \
  u_acc1.u_macro:north:144.744:R0 \
  u_acc3.u_macro:south:144.744:R0 \
  u_ola0.u_macro:north:169.884:R0 \
  u_ola1.u_macro:south:169.884:R0

# Each port's edge, order and layer are in the pin order file, which
# flow/pin_order.py writes.
PIN_ORDER := flow/pin_order.txt
CLOCK_PIN := clk

# ROUTING
# Signals may use M1 to M7. The router starts on M2, since M1 holds the cell
# pins and the rails.
MIN_SIGNAL_LAYER := M2
MAX_SIGNAL_LAYER := M7
SUPPLY_PIN_LAYER := M9

# PLACEMENT
PLACE_DENSITY := 0.62
PLACE_SEED := 1
# Unit, box in um of the die. The input unit and its clock gate stand between
# the west pins and pipe A, and the APB registers between the south pins and
# pipe A's lane 1.
UNIT_REGIONS := u_axis_in:2.16:62.16:12.16:98.16 u_apb_regs:14.16:2.16:48.16:16.16

# SPARE CELLS
# Clusters on a 20.52 um grid, 76 rows and 380 sites, nine by seven over the
# core, put every register within 25 um of one. Kind, cell and count of a
# cluster, tie cells first.
SPARE_PITCH := 20.52
SPARE_SHARE := 2.0
SPARE_REACH := 25
SPARE_CELLS := tielo:TIELOx1_ASAP7_75t_L:4 tiehi:TIEHIx1_ASAP7_75t_L:1 \
  inv1:INVx1_ASAP7_75t_L:2 inv2:INVx2_ASAP7_75t_SL:2 \
  buf2:BUFx2_ASAP7_75t_L:2 buf4:BUFx4_ASAP7_75t_SL:2 \
  nand2:NAND2x1_ASAP7_75t_L:4 nor2:NOR2x1_ASAP7_75t_L:4 \
  aoi22:AOI22x1_ASAP7_75t_L:2 oai22:OAI22x1_ASAP7_75t_L:2 \
  xor2:XOR2x1_ASAP7_75t_L:2 xnor2:XNOR2x1_ASAP7_75t_L:2 \
  ao22:AO22x1_ASAP7_75t_L:2 sdff:SDFHx1_ASAP7_75t_L:4
