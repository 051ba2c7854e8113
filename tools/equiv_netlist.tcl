foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# REMOVED OUTPUTS
set removed {}
foreach bterm [$block getBTerms] {
  foreach pattern $::env(EQUIV_REMOVED_OUTPUTS) {
    if {[string match "$pattern*" [$bterm getName]]} {
      lappend removed [$bterm getName]
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}
if {![llength $removed]} {
  error "no port matches $::env(EQUIV_REMOVED_OUTPUTS)"
}
puts "outputs removed from the netlist: [lsort -dictionary $removed]"

# PHYSICAL CELLS
# Taps and fill have no Liberty model, which the checker needs for every cell.
# A cell with signal pins and no model stops the step instead.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $physical $name] >= 0 || [llength [get_lib_cells -quiet $name]]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
      error "[$inst getName] ($name) has signal pins and no Liberty model"
    }
  }
  lappend physical $name
}
puts "cells left out of the netlist: $physical"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
