# CLOCK GATES
# The unit clock gates are the ICG cells of the RTL's wrapper. They must be
# SLVT like the tree buffers, to keep the insertion delay from the southwest
# clock entry under its cap, so any other flavour is swapped. Each test enable
# must be scan_en, so that shift clocks every register, and repair may not
# touch the gates.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_(L|SL|R)$} $master_name -> size flavor]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
  if {$flavor ne "SL"} {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
  }
  $inst setDoNotTouch 1
  incr gates
}

puts "clock gates: $gates on SLVT"
if {!$gates} {
  error "the netlist holds no clock gate"
}
