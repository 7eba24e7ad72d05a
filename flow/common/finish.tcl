source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/common/report.tcl
source $flow_dir/$level/config.tcl
if {[file exists $flow_dir/$level/hold.tcl]} {
  load_stage hold
} elseif {[file exists $flow_dir/$level/eco.tcl]} {
  load_stage eco
} else {
  load_stage route
}
file mkdir $build/final
file delete $build/final/timing.txt

# violations that the hold stage's router calls left: first the nets named in
# them with the short nets of the cells round them, and where that leaves any,
# every net of the cells within 2 um, lose their wires, get new guides, and
# are routed again with every other wire kept, as an ECO on the routed top
proc hold_route_violations {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets $name
  }
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return [list [regexp -all -line {^violation type:} $text] [lsort -unique $nets] $boxes]
}

# the signal nets of every cell within reach of a violation, in microns
proc nets_near {block boxes reach} {
  set units [[$block getDb] getDbuPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($units)}]
    set y0 [expr {[$box yMin] / double($units)}]
    set x1 [expr {[$box xMax] / double($units)}]
    set y1 [expr {[$box yMax] / double($units)}]
    foreach area $boxes {
      lassign $area a0 b0 a1 b1
      if {$x1 >= $a0 - $reach && $x0 <= $a1 + $reach && $y1 >= $b0 - $reach && $y0 <= $b1 + $reach} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [$net getName]
          }
        }
        break
      }
    }
  }
  return [lsort -unique $nets]
}

# detailed routing in up to a number of calls; after a call that leaves a few
# violations, the nets named in them lose their wires and get new guides
# before the next one, since a call that goes on from its own wires tends to
# end where the last one did (5 violations in each of three calls of a slew
# round on the ECO's top with the copy chains, run 034). After a call that
# leaves more, the next goes on from its wires: in the crowded channel of that
# top, the named nets of 1,357 violations routed again together left 3,282,
# and each further call more. Returns the count left.
set route_named_nets_max 10
proc route_calls {label calls bottom top} {
  global route_named_nets_max
  global build grt_allow_congestion
  set block [ord::get_db_block]
  for {set call 1} {$call <= $calls} {incr call} {
    file delete $build/final/route.drc.rpt
    detailed_route -output_drc $build/final/route.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
      -verbose 1 {*}$::detailed_route_options
    lassign [hold_route_violations $build/final/route.drc.rpt] violations nets
    puts "finish: ${label}router call $call left $violations violations"
    if {$violations == 0 || $call == $calls} {
      break
    }
    if {[llength $nets] > $route_named_nets_max} {
      continue
    }
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
      global_route -end_incremental -allow_congestion
    } else {
      global_route -end_incremental
    }
  }
  return $violations
}

# the half perimeter of the box round a net's pins, in microns
proc net_span {block net} {
  set units [[$block getDb] getDbuPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($units)}]
}

if {[file exists $flow_dir/$level/hold.tcl] && [file exists $build/hold.drc.rpt]} {
  lassign [hold_route_violations $build/hold.drc.rpt] violations nets boxes
  if {$violations > 0} {
    set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
    set block [ord::get_db_block]
    lassign [split $tech_signal_layers($level) -] bottom top
    # The nets of the cells round two violations in the vertical channel of
    # the ECO's top with the copy chains were 617; routed again together in
    # that crowded channel they left 1,954 violations after six calls. The
    # three long nets named in the violations (77 to 101 um between their
    # pins), routed again with the nets of under 15 um of the cells within
    # 3 um, 113 in all, left none (run 034). The wider set is the second try.
    foreach reach {near 2.0} {
      if {$reach eq "near"} {
        foreach name [nets_near $block $boxes 3.0] {
          set net [$block findNet $name]
          if {$net ne "NULL" && [net_span $block $net] <= 15.0} {
            lappend nets $name
          }
        }
      } else {
        set nets [concat $nets [nets_near $block $boxes $reach]]
      }
      set nets [lsort -unique $nets]
      global_route -start_incremental
      foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "finish: $violations router violations left by the hold stage, [llength $nets] nets routed again"
      if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
        puts "global_route: overflow within the physical tracks accepted (grt_allow_congestion)"
        global_route -end_incremental -allow_congestion
      } else {
        global_route -end_incremental
      }
      set violations [route_calls "" 6 $bottom $top]
      lassign [hold_route_violations $build/final/route.drc.rpt] violations nets boxes
      if {$violations == 0} {
        break
      }
    }

    # The reroute takes detours round the crowded channel, and sign-off reads
    # slew on the rerouted layout (0.375 ns against 0.32 on one net of run
    # 029's ECO top; 0.65 ns on a 15 um net drawn round the channel in run
    # 034), so slew is read again on an extraction of the rerouted layout.
    # Nets over the limit are repaired as an ECO: new buffers and resized
    # cells move, with room kept round them, every other cell stays, and only
    # the nets that they touch are routed again, until a round finds no miss.
    # The repair keeps 10% of the limits in hand: on run 029's net6143 this
    # tool's extraction read 0.336 ns where sign-off read 0.375.
    for {set round 1} {$round <= 5 && $violations == 0} {incr round} {
      if {[info exists route_violations_allowed] && $route_violations_allowed} {
        extract_parasitics -for_timing -ext_model_file $tech_platform/rcx_patterns.rules
      } else {
        extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
      }
      write_spef $build/final/reroute.spef
      read_spef $build/final/reroute.spef
      set_propagated_clock [all_clocks]
      set slew_misses [sta::max_slew_violation_count]
      set load_misses [sta::max_capacitance_violation_count]
      puts "finish: round $round, $slew_misses slew and $load_misses load misses on the rerouted layout"
      if {$slew_misses == 0 && $load_misses == 0} {
        break
      }
      global_route -start_incremental
      set masters {}
      set places {}
      foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [$inst getLocation]
      }
      repair_design -slew_margin 10 -cap_margin 10
      set changed {}
      set locked {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
          lappend changed $name
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      if {[llength $changed] > 0} {
        set_placement_padding -instances [get_cells $changed] -left 4 -right 4
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      set rerouted 0
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[lsearch -exact $changed $name] < 0 && [dict get $places $name] eq [$inst getLocation]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
          }
        }
      }
      puts "finish: [llength $changed] cells added or resized, $rerouted more nets routed again"
      if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
        global_route -end_incremental -allow_congestion
      } else {
        global_route -end_incremental
      }
      set violations [route_calls "slew round $round, " 6 $bottom $top]
    }
  }
}

# every gap in the rows gets a filler of its neighbours' threshold voltage;
# decaps are left out after routing, because their metal can break spacing
# to the wires already there
set fillers {}
foreach name [lsearch -all -inline $tech_fillers FILLER*] {
  lappend fillers $name [regsub {_L$} $name _SL]
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# the DEF and the database are written ahead of extraction, which drops the
# router's patches
save_stage final/final
write_verilog $build/final/final.v

# a layout with router violations left is extracted for timing only, which
# takes its shorts as they stand; sign-off extracts on its own
if {[info exists route_violations_allowed] && $route_violations_allowed} {
  extract_parasitics -for_timing -ext_model_file $tech_platform/rcx_patterns.rules
} else {
  extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
}
write_spef $build/final/final.spef
read_spef $build/final/final.spef
report_corners $build/final/timing.txt final
report_tree $build/final/tree.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/final/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/final/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/limits.rpt
report_design_area
