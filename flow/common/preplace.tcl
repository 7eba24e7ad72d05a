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
repair_design -slew_margin $early_design_margin -cap_margin $early_design_margin
detailed_placement

# the tree builder spends skew on failing paths, so the trial tree is built
# on a placement that its repair has already brought close to timing; the
# placement stage then repairs again with the trial tree's latencies and
# changes too little to move the tree
if {[info exists place_setup_margin]} {
  repair_timing -setup -setup_margin $place_setup_margin
  detailed_placement
}
global_connect
check_placement -verbose
save_stage preplace
