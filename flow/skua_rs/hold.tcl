# Hold repair on the routed top, timed on an extraction made as sign-off's is
# (flow/common/handoff_extract.tcl on the eco stage's DEF). The eco stage's
# repair times its routes on the layout tool's own extraction, which reads more
# capacitance than sign-off's: in run 024 the eco stage read 11.7 ps of hold in
# hand at FF, and sign-off found three scan links 2.2 ps short
# (u_home_dispatch.lookup_request1[141] to u_agent_to_ring_queue.head_flit[1]/SI).
# Timed in this tool on sign-off's own extraction, the same layout read those
# links 2.2 ps short as well, and 23 endpoints under 10 ps.
source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/$level/config.tcl
load_stage eco
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
set block [ord::get_db_block]
file delete $build/hold.timing.txt

# hold slack kept in hand at every endpoint, in ps. Flat timing through the
# hierarchy read hold inside the top up to 5.3 ps worse than the top's own
# sign-off did on run 024 (-7.5 against -2.2 ps), so the margin covers that
# and a few ps for the new buffers' wires, which are estimated until routed.
set hold_stage_margin 10
# sites kept free on each side of a new buffer
set hold_stage_padding 4

read_spef $::env(HOLD_SPEF)
set_propagated_clock [all_clocks]
# the scan inputs are timed too: sign-off's hold checks reach them in both
# modes
unset_case_analysis [get_ports scan_en]
report_corners $build/hold.timing.txt extracted_before

# each net's pins before the repair; a net whose pins change loses its wires
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set instances_before [llength [$block getInsts]]
set before_instances {}
foreach inst [$block getInsts] {
  dict set before_instances [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# setup on the same extraction: the eco stage repairs on the layout tool's
# own, which read 42 ps more setup slack at SS than this one on the ECO's
# top (+16.1 against -26.5 ps); the frozen top had +67.0 ps here. Flat
# timing through the hierarchy reads the ring ports' paths 15.6 to 19.5 ps
# worse than the top's own sign-off (runs 034 and 035, whose +4.7 ps at
# sign-off was -12.6 ps flat), so setup under that allowance is repaired
# up to it before the hold repair
set hold_stage_setup_margin 25
set setup_before [worst_slack -max]
puts [format "hold: setup slack before the repair %.1f ps" $setup_before]

# The eco stage pads hold on the layout tool's own extraction, where setup
# looks 42 ps better, so it may pad a net that also starts a late path. A
# ring input's net feeds both the ingress register and the bank compares,
# and in run 035 two such buffers on it held the compares at +20 ps. Hold
# buffers on paths under the setup margin come out here, ahead of the setup
# repair, and the hold repair below pads again only what then misses hold
# (in run 036 one BUFx2 where a BUFx4 and a BUFx2 had been).
set late_hold_buffers {}
foreach path [find_timing_paths -path_delay max -slack_max $hold_stage_setup_margin -group_path_count 100000 \
                -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^(hold\d+)/Y$} $pin -> name] && $name ni $late_hold_buffers} {
      lappend late_hold_buffers $name
    }
  }
}
puts "hold: [llength $late_hold_buffers] hold buffers on paths under the setup margin: $late_hold_buffers"
if {[llength $late_hold_buffers] > 0} {
  remove_buffers {*}$late_hold_buffers
  puts [format "hold: setup slack with them removed %.1f ps" [worst_slack -max]]
  set setup_before [worst_slack -max]
}
if {$setup_before < $hold_stage_setup_margin} {
  repair_timing -setup -setup_margin $hold_stage_setup_margin
  puts [format "hold: setup slack after its repair %.1f ps" [worst_slack -max]]
}

# only the endpoints under the margin get buffers
source $::env(HOLD_REPAIR)
repair_hold_missed $hold_stage_margin

# a hold buffer adds load to its net, and on a long net from a small driver
# that can break the slew limit (two pins at 0.46 and 0.42 ns on the ECO's
# top, against 0.32), so such nets are repaired before the router runs
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts "hold: $slew_misses slew and $load_misses load misses after the repair"
if {$slew_misses > 0 || $load_misses > 0} {
  repair_design
}

# The new buffers are placed with room round them, and only they and resized
# cells move. Placed where the repair put them, 14 of the 33 (two on each of
# the u_ring_to_agent_queue.write_stored paths) stood within 2 um of each
# other in the vertical channel beside the eco stage's own hold buffers, and
# the router left a short there after four calls.
set padded {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before_instances $name]} {
    lappend padded $name
  } elseif {[dict get $before_instances $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $padded] > 0} {
  set_placement_padding -instances [get_cells $padded] -left $hold_stage_padding -right $hold_stage_padding
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "hold: [expr {[llength [$block getInsts]] - $instances_before}] cells added, $rerouted nets to route again"
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  puts "global_route: overflow within the physical tracks accepted (grt_allow_congestion)"
  global_route -end_incremental -allow_congestion
} else {
  global_route -end_incremental
}

# the router goes on from its own wires when a call ends with violations
# left; sign-off allows none
proc route_violations {path} {
  if {![file exists $path]} {
    error "hold: the router wrote no $path"
  }
  set stream [open $path]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
lassign [split $tech_signal_layers($level) -] bottom top
for {set call 1} {$call <= 4} {incr call} {
  file delete $build/hold.drc.rpt
  detailed_route -output_drc $build/hold.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -verbose 1 {*}$::detailed_route_options
  set violations [route_violations $build/hold.drc.rpt]
  puts "hold: router call $call left $violations violations"
  if {$violations == 0} {
    break
  }
}
if {$violations > 0 && !([info exists route_violations_allowed] && $route_violations_allowed)} {
  error "hold: $violations router violations left"
}
save_stage hold

# the layout tool's own extraction, for the record; sign-off extracts anew
extract_parasitics -for_timing -ext_model_file $tech_platform/rcx_patterns.rules
report_corners $build/hold.timing.txt extracted
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build/hold.hold.rpt
