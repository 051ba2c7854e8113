# SCAN FLOP SWAP
# Every flop becomes the scan flop of the same edge and drive. SDFH and SDFL
# have only QN, like the DFFHQN and DFFLQN that synthesis maps to, so the data
# path keeps its polarity. Each scan enable is tied to scan_en. Until the chains
# are stitched by location after the first global placement, each scan input
# reads its own flop's QN, which keeps the pin driven and timed.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|SL|R)$} $master_name -> edge drive flavor]} {
    if {[regexp {^(DFF|DLL|DHL)} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    lappend left "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, [llength $left] without a scan twin"
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 19]"
}
