source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/$level/config.tcl
load_stage cts
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
if {[file exists $flow_dir/$level/route_regions.tcl]} {
  source $flow_dir/$level/route_regions.tcl
}
file delete $build/grt.timing.txt
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  puts "global_route: overflow within the physical tracks accepted (grt_allow_congestion)"
}

if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  global_route -congestion_iterations 100 -congestion_report_file $build/grt.congestion.rpt -verbose -allow_congestion
} else {
  global_route -congestion_iterations 100 -congestion_report_file $build/grt.congestion.rpt -verbose
}
estimate_parasitics -global_routing
report_corners $build/grt.timing.txt routed

# repair on the global routes, after the level's own changes to them
global_route -start_incremental
if {[file exists $flow_dir/$level/global_route.tcl]} {
  source $flow_dir/$level/global_route.tcl
}
# GRT_DESIGN_MARGIN keeps a share (percent) of the slew and load limits in
# hand for the detailed routes, and repairs the scan-enable nets as well,
# which the ECO's partition needed at its scan-enable pins
if {[info exists ::env(GRT_DESIGN_MARGIN)] && $::env(GRT_DESIGN_MARGIN) ne ""} {
  # the functional SDC holds scan_en at 0, which hides its nets from repair;
  # sign-off judges their slew too
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(GRT_DESIGN_MARGIN) -cap_margin $::env(GRT_DESIGN_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
} else {
  repair_design
}
if {![info exists grt_setup_margin]} {
  set grt_setup_margin $setup_margin
}
repair_timing -setup -setup_margin $grt_setup_margin -skip_size_down
if {![info exists grt_hold_margin]} {
  set grt_hold_margin $hold_margin
}
if {$grt_hold_repair} {
  repair_timing -hold -hold_margin $grt_hold_margin -skip_size_down
}
detailed_placement
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  global_route -end_incremental -allow_congestion -congestion_report_file $build/grt.congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $build/grt.congestion.rpt
}

global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_corners $build/grt.timing.txt repaired
report_tree $build/grt.tree.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/grt.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build/grt.hold.rpt
report_design_area
write_guides $build/grt.guide
save_stage grt
