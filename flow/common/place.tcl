source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/$level/config.tcl
load_stage preplace
set ::loaded_stage trial_applied
source $flow_dir/common/gate_clocks.tcl
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)

# the chains take the order that the trial tree's leaves give them
set ::scan_given_orders [read [open $build/trial.scan_order.tcl]]
set ::scan_reorder_mode given
source $flow_dir/common/scan_reorder.tcl

# the tree stage builds its tree from the sinks that the trial tree had, so
# the registers and clock gates stay where they are until placement ends
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend sinks $inst
  }
}

estimate_parasitics -placement
repair_design -slew_margin $early_design_margin -cap_margin $early_design_margin
detailed_placement

# setup is repaired as the trial tree will clock it
if {[info exists place_setup_margin]} {
  repair_timing -setup -setup_margin $place_setup_margin
  detailed_placement
}
foreach inst $sinks {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
check_supplies

# placement regions keep every other cell out, so they end with placement:
# the clock tree and later repairs must be free to put buffers beside the
# registers inside them
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

report_clocks $build/place.clocks.txt place
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/place.paths.rpt
report_design_area
save_stage place
