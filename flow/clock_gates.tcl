# CLOCK GATES
# The unit clock gates come from the RTL's wrapper, with scan_en on their test
# enable. The bank gates come from synthesis with the test enable tied low, and
# are moved onto scan_en here, so that shift clocks every register. Every gate
# is SLVT like the tree buffers, to keep the insertion delay from the southwest
# clock entry under its cap, and repair may not touch the gates.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set unit_gates 0
set bank_gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_(L|SL|R)$} $master_name -> size flavor]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set test_net [$test_enable getNet]
  if {$test_net eq $scan_enable} {
    incr unit_gates
  } else {
    if {$test_net eq "NULL"} {
      error "clock gate [$inst getName] has its test enable open"
    }
    set drivers [list]
    foreach iterm [$test_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[llength $drivers] != 1 || ![string match TIELO* [lindex $drivers 0]]} {
      error "clock gate [$inst getName] has its test enable on [$test_net getName], driven by '$drivers', not a tie-low cell"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr bank_gates
  }
  if {$flavor ne "SL"} {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
  }
  $inst setDoNotTouch 1
}

# TIE CELLS
# A tie cell left without a load is removed.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm L]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    $output disconnect
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

puts "clock gates: $unit_gates unit gates, $bank_gates bank gates, all on SLVT"
if {!$unit_gates} {
  error "the netlist holds no unit clock gate"
}
