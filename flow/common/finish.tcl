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
