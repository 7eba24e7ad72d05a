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

proc route_all {} {
  global build grt_allow_congestion
  set options {}
  if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
    set options -allow_congestion
  }
  global_route -congestion_iterations 100 -congestion_report_file $build/grt.congestion.rpt -verbose {*}$options
}

route_all
estimate_parasitics -global_routing
report_corners $build/grt.timing.txt routed

# late long nets on the upper layers. Detailed routing by slack moves them
# there only after the repair has priced them on the guides' layers, so they
# are held to those layers here and the design is routed again around them.
if {[info exists critical_layers]} {
  set late {}
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      set slack [get_property $driver slack_max]
      if {[string is double -strict $slack] && $slack < $critical_slack} {
        dict set late [string map {\\ {}} [get_full_name $net]] $net
      }
    }
  }
  set critical {}
  if {[dict size $late] > 0} {
    report_wire_length -net [dict values $late] -global_route -file $build/grt.late.txt
    set handle [open $build/grt.late.txt]
    foreach line [split [read $handle] \n] {
      if {[regexp {^grt: (\S+) (\S+)} $line -> name length]} {
        set name [string map {\\ {}} $name]
        if {[dict exists $late $name] && $length > $critical_length} {
          lappend critical [dict get $late $name]
        }
      }
    }
    close $handle
  }
  puts "global_route: [llength $critical] of [dict size $late] late nets over $critical_length um held to $critical_layers"
  if {[llength $critical] > 0} {
    hold_nets_to_layers $critical $critical_layers
    route_all
    estimate_parasitics -global_routing
    report_corners $build/grt.timing.txt layered
  }
}

# repair on the global routes, after the level's own changes to them
global_route -start_incremental
if {[file exists $flow_dir/$level/global_route.tcl]} {
  source $flow_dir/$level/global_route.tcl
}
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![info exists grt_hold_margin]} {
  set grt_hold_margin $hold_margin
}
if {$grt_hold_repair} {
  repair_timing -hold -hold_margin $grt_hold_margin
}
detailed_placement
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  global_route -end_incremental -allow_congestion -congestion_report_file $build/grt.congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $build/grt.congestion.rpt
}

# The guides keep the held layers, and the hold is released. Left in the
# database, it made the top's detailed routing start with seven times the
# violations and take four times as long. The nets of new buffers take a hold
# over, so every net is released.
if {[info exists critical] && [llength $critical] > 0} {
  set signal_nets {}
  foreach net [get_nets *] {
    if {![[sta::sta_to_db_net $net] isSpecial]} {
      lappend signal_nets $net
    }
  }
  release_nets_from_layers $signal_nets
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
