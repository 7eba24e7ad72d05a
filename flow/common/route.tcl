source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/$level/config.tcl
load_stage grt
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
file delete $build/route.timing.txt

# the guides of the global route stage, whose overflow was judged there
read_guides $build/grt.guide
lassign [split $tech_signal_layers($level) -] bottom top
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1 {*}$::detailed_route_options
check_antennas -report_file $build/route.antenna.rpt
save_stage route

# the database is written first, because extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $tech_platform/rcx_patterns.rules
report_corners $build/route.timing.txt extracted
report_tree $build/route.tree.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/route.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build/route.hold.rpt
