set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

foreach path [concat $tech_lef $::env(EXTRA_LEF)] {
  read_lef $path
}

# one corner a session: with several loaded, every view would get the slow
# clock to output
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow ss fast ff typical tt} $corner]
set blocks [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : ""}]
foreach path [concat [set tech_liberty_$libraries] $blocks] {
  read_liberty $path
}

read_db $build/final/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $tech_platform/setRC.tcl
read_spef $build/final/final.spef

set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# M6 obstructions of the partition's own, where it leaves M6 to the top's
# wires between its straps, which are pins: the view's M6 obstruction leaves
# them out, and any signal wire of the partition inside one stops the view
set pin_layer [[ord::get_db_tech] findLayer $tech_supply_pin_layer($level)]
set strips {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $pin_layer} {
    lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$corner eq "slow" && [llength $strips] > 0} {
  set wires 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {($op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT) || [$decoder getLayer] ne $pin_layer} {
        continue
      }
      lassign [$decoder getPoint] x y
      foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          incr wires
        }
      }
    }
  }
  if {$wires > 0} {
    error "views: $wires signal wire points on [$pin_layer getName] inside the top's strips"
  }

  # the outline less the strips, which run the full width at one edge
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low [$die yMin]
  set high [$die yMax]
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x0 > [$die xMin] || $x1 < [$die xMax]} {
      error "views: an M6 strip that does not span the partition"
    }
    if {$y0 <= $low} {
      set low $y1
    } elseif {$y1 >= $high} {
      set high $y0
    }
  }
  set rect [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]

  set lef [open $views/$level.lef]
  set text [read $lef]
  close $lef
  set name [$pin_layer getName]
  if {![regsub "(\n  OBS\n.*?\n    LAYER $name ;\n     )RECT \[^\n\]*\n" $text "\\1$rect\n" text]} {
    error "views: no $name obstruction in $views/$level.lef"
  }
  set lef [open $views/$level.lef w]
  puts -nonewline $lef $text
  close $lef
  puts "views: $name obstruction $rect, no signal wire in the strips"
}
