source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/$level/config.tcl
load_stage pdn
if {[info exists gate_clock_advance] || [info exists place_setup_uncertainty]} {
  source $flow_dir/common/gate_clocks.tcl
}

set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)

# a quick spread to stitch the chains by, then the timing-driven placement
global_placement -density $place_density -skip_io
source $flow_dir/common/scan_stitch.tcl
check_constraints $build/place.check_setup.rpt
global_placement -incremental -timing_driven -density $place_density
save_stage global_place

# blockages that only cap the density are for global placement; detailed
# placement reads the cells under them as misplaced
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design
detailed_placement

# a level whose placement already misses by far repairs setup here, so that
# the clock tree starts from paths that can close
if {[info exists place_setup_margin]} {
  repair_timing -setup -setup_margin $place_setup_margin
  detailed_placement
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
