source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/$level/config.tcl
# the placement stage's trial builds this tree on the placement ahead of its
# last repair, and stops once the tree stands
set tree_stage [expr {[info exists ::tree_trial] ? "trial" : "cts"}]
load_stage [expr {$tree_stage eq "trial" ? "preplace" : "place"}] 0
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$tree_stage eq "cts" && [info exists ::env(KEEP_RESET_TREES)] && $::env(KEEP_RESET_TREES) ne ""} {
  source $flow_dir/skua_rs/reset_trees.tcl
  keep_reset_trees $block
}
file delete $build/$tree_stage.timing.txt

# the clock port that a net comes from, through buffers, inverters and clock
# gates; with gated 0, a clock gate on the way gives no port
proc clock_port {net {gated 1}} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$gated && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the register files' clock pins come off the tree and are hung on the
# register tree of their own clock after it is built; write and read clock
# are different clocks. The partitions' clock pins stay sinks, because their
# views give the tree builder the partitions' own insertion delay.
set hung {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $hung_clock_pins $master]} {
    continue
  }
  foreach pin_name [dict get $hung_clock_pins $master] {
    set pin [$inst findITerm $pin_name]
    set port [clock_port [$pin getNet]]
    if {$port eq ""} {
      error "cts: [$inst getName]/$pin_name is not clocked from a port"
    }
    lappend hung [list [$inst getName] $pin_name $port]
    $pin disconnect
  }
}

# a buffer on every input port that reaches logic directly; scan_en already
# has its tree and the clocks get theirs below
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in [list clk_ring clk_agent clk_reg scan_en]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name input_buffer -net_name input_net
}

# the ring clock comes up on M7 over the south-west partition from its pin
# at the south-west corner to a root buffer at the west end of the ring
# channel, and the tree spreads east along the channel from there
set south [[$block findInst u_bank0] getBBox]
set north [[$block findInst u_bank2] getBBox]
set core [$block getCoreArea]
set port_net [[$block findBTerm clk_ring] getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $tech_cts_root] clk_ring_root]
set root_net [odb::dbNet_create $block clk_ring_root_net]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set site [[lindex [$block getRows] 0] getSite]
set middle [expr {([$south yMax] + [$north yMin]) / 2 - [$core yMin]}]
$root setLocation [expr {[$core xMin] + int(ceil($root_inset * $dbu / [$site getWidth])) * [$site getWidth]}] \
  [expr {[$core yMin] + $middle / [$site getHeight] * [$site getHeight]}]
$root setPlacementStatus PLACED
global_connect

estimate_parasitics -placement
clock_tree_synthesis -buf_list $tech_cts_buffers -root_buf $tech_cts_root -max_skew $cts_max_skew

# each register file pin gets a strong buffer of its own beside it, fed from
# regfile_clock_levels levels above the nearest ungated leaf of its clock: the
# pin's load and its hold of 50 ps on the write data want it clocked ahead of
# the registers around it
set index 0
foreach entry $hung {
  lassign $entry name pin_name port
  set pin [[$block findInst $name] findITerm $pin_name]
  lassign [pin_center $pin] px py
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [pin_center [$inst findITerm CLK]] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {($best eq "" || $distance < $best_distance) && [clock_port $net 0] eq $port} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf of $port for $name/$pin_name"
  }

  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  for {set level 1} {$level < [dict get $regfile_clock_levels $pin_name]} {incr level} {
    foreach iterm [$feed getITerms] {
      set above [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$above getMaster] getName]]} {
        set feed [[$above findITerm A] getNet]
        break
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $regfile_clock_buffer] "clkbuf_regfile_$index"]
  set net [odb::dbNet_create $block "clknet_regfile_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s of %s, fed from %s" $name $pin_name [$buffer getName] $port [$feed getName]]
  incr index
}
set ::scan_reorder_mode [expr {$tree_stage eq "trial" ? "leaves" : "count"}]
source $flow_dir/common/scan_reorder.tcl
detailed_placement
global_connect

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/skua_rs/partition_offset.tcl
source $flow_dir/skua_rs/port_balance.tcl
estimate_parasitics -placement
report_tree $build/$tree_stage.tree.rpt
report_corners $build/$tree_stage.timing.txt tree
if {$tree_stage eq "trial"} {
  return
}

# from the tree on, repair sizes no cell down: a cell made smaller on a
# path that met takes slack that the placement's margin already counted
repair_design -slew_margin $early_design_margin -cap_margin $early_design_margin
repair_timing -setup -setup_margin $setup_margin -skip_size_down
repair_timing -hold -hold_margin $hold_margin -skip_size_down
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corners $build/cts.timing.txt repaired
report_tree $build/cts.tree.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/cts.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build/cts.hold.rpt
report_design_area
save_stage cts
