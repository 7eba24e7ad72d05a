# ASAP7 has no scan flop that pin-matches DFFHQN (SDFH adds SE and SI), so
# swapMaster refuses the pair: each flop is rebuilt as its scan twin under the
# same name, place and nets. SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set twin_name [scan_twin [[$inst getMaster] getName]]
  if {$twin_name eq ""} {
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}
puts "scan swap: $swapped flops now $::tech_scan_flop or stronger twins"
if {$swapped == 0} {
  error "scan swap: no flop found to swap"
}
