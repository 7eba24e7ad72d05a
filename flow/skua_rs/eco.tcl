source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/$level/config.tcl
load_stage route
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
set block [ord::get_db_block]
file delete $build/eco.timing.txt

# repair at placement can leave an output port on a logic gate (reg_ack in
# run 018); such a port gets a buffer of its own beside it
set master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
set touched {}
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
    continue
  }
  # the port keeps a net of its own name, which netlists write as the port
  set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
  set name [$net getName]
  $net rename "port_net_$index"
  set port_net [odb::dbNet_create $block $name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend touched $net
  puts "eco: [$bterm getName] was driven by [$driver getName]"
  incr index
}
detailed_placement
global_connect
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# setup, hold and limits on the extracted routes. The repair reads most
# nets' parasitics quickly, about 2% off, so it aims 20 ps below the 320 ps
# slew limit.
set_max_transition 300 [current_design]

# the functional SDC holds scan_en by case analysis, so no earlier repair saw
# the slew of its tree; sign-off judges it in both modes
unset_case_analysis [get_ports scan_en]
# the repair's own global routes may run over the adjusted capacity within
# the physical tracks, as the level's global routes do
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  puts "global_route: overflow within the physical tracks accepted (grt_allow_congestion)"
}
source $::env(ROUTED_REPAIR)
repair_routed $eco_setup_margin
save_stage eco

extract_parasitics -for_timing -ext_model_file $tech_platform/rcx_patterns.rules
report_corners $build/eco.timing.txt extracted
