# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, fine straps on M5 and M6 as the kit's own grid has them,
# and a mesh on M7, M8 and M9 whose top layer carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each upper layer lands on the full straps of the layer below. A stack from
# M5 straight to M8 left M6 pads taller than the 640 nm that the deck allows
# and V7 cuts flush with their M7 pads. The default cut pitches above M6 break
# the kit's 45 nm via spacing, so the upper vias get pitches of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 bars across each macro, reached from the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

# A strap that only grazes the end of an SRAM's M4 bar gets no via, which the
# other straps over the bar make up for, so failed vias are listed and the
# connectivity check below decides.
set failed_vias $::env(FLOORPLAN_DIR)/failed_vias.txt
file delete $failed_vias
pdngen -failed_via_report $failed_vias
check_power_grid -net VDD
check_power_grid -net VSS
