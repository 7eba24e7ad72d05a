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

# violations that the hold stage's router calls left: the nets named in them
# and the nets of the cells within 2 um lose their wires, get new guides, and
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

# the nets over the slew limit whose wire is more than twice as long as the
# distance from their driver to the load over the limit, from the tool's
# violator report; a line of the report that is not understood stops the run
proc detoured_nets {block path} {
  report_check_types -max_slew -violators > $path
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set detoured {}
  foreach line $lines {
    if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$|^\[(INFO|WARNING) [A-Z]+-[0-9]+\] } $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line match name]} {
      error "finish: not understood in $path: $line"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "finish: no single pin $name of $path"
    }
    set load [sta::sta_to_db_pin $pin]
    set net [$load getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    if {[[$net getWire] getLength] > 2 * (abs($dx - $lx) + abs($dy - $ly))} {
      lappend detoured $net
    }
  }
  return [lsort -unique $detoured]
}

if {[file exists $flow_dir/$level/hold.tcl] && [file exists $build/hold.drc.rpt]} {
  lassign [hold_route_violations $build/hold.drc.rpt] violations nets boxes
  if {$violations > 0} {
    set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
    set block [ord::get_db_block]
    set nets [lsort -unique [concat $nets [nets_near $block $boxes 2.0]]]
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
    lassign [split $tech_signal_layers($level) -] bottom top
    for {set call 1} {$call <= 6} {incr call} {
      file delete $build/final/route.drc.rpt
      detailed_route -output_drc $build/final/route.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -verbose 1 {*}$::detailed_route_options
      lassign [hold_route_violations $build/final/route.drc.rpt] violations
      puts "finish: router call $call left $violations violations"
      if {$violations == 0} {
        break
      }
    }

    # The reroute takes detours round the crowded channel: on run 029's ECO
    # top, net6143 (load_slew6909/Y to u_ring_to_agent_queue.write_stored[5])
    # went from 83 to 217 um and net2897 from 119 to 230 um, and sign-off read
    # 0.375 and 0.325 ns of slew at their loads, against 0.32. Slew is read
    # again on an extraction of the rerouted layout. A net over the limit that
    # the router drew more than twice the distance between its driver and the
    # load over the limit loses its wire and is routed again alone, with every
    # other wire in place: a buffer put on such a net by the repair goes where
    # the pins are, not where the wire runs (net2897 then ran 286 um from the
    # new buffers to its load), while routed alone it took 63 um. Other nets
    # over the limit are repaired as an ECO: new buffers and resized cells
    # move, with room kept round them, every other cell stays, and only the
    # nets that they touch are routed again. The repair keeps 10% of the
    # limits in hand: on net6143 this tool's extraction read 0.336 ns where
    # sign-off read 0.375.
    for {set round 1} {$round <= 3 && $violations == 0} {incr round} {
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
      set detoured [detoured_nets $block $build/final/slew.rpt]
      if {[llength $detoured] > 0} {
        foreach net $detoured {
          odb::dbWire_destroy [$net getWire]
        }
        puts "finish: [llength $detoured] detoured nets over the slew limit routed again alone"
      } else {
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
      }
      if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
        global_route -end_incremental -allow_congestion
      } else {
        global_route -end_incremental
      }
      for {set call 1} {$call <= 6} {incr call} {
        file delete $build/final/route.drc.rpt
        detailed_route -output_drc $build/final/route.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
          -verbose 1 {*}$::detailed_route_options
        lassign [hold_route_violations $build/final/route.drc.rpt] violations
        puts "finish: slew round $round, router call $call left $violations violations"
        if {$violations == 0} {
          break
        }
      }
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
