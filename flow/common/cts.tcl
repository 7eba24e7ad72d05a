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
file delete $build/$tree_stage.timing.txt

# the macros' clock pins come off the tree before it is built and are hung
# on the register tree after it, because the builder would otherwise put
# them on a branch of their own that arrives well ahead of the registers
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $macro_clock_pin]
    dict set macro_clocks [$inst getName] [$pin getNet]
    $pin disconnect
  }
}

# a buffer on every input port that reaches logic directly; scan_en already
# has its tree and the clock gets one below
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in [list clk_ring scan_en]} {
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

estimate_parasitics -placement
clock_tree_synthesis -buf_list $tech_cts_buffers -root_buf $tech_cts_root -max_skew $cts_max_skew

# a leaf of the tree is a net whose path back to the port passes buffers and
# inverters alone, never a clock gate
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each macro gets a buffer of its own beside its clock pin, fed from the net
# above the nearest ungated leaf, so that its load stays off the registers'
# leaf nets and it is clocked at their depth
set index 0
dict for {name old_net} $macro_clocks {
  set pin [[$block findInst $name] findITerm $macro_clock_pin]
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
    if {($best eq "" || $distance < $best_distance) && [ungated $net]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf net for $name"
  }

  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s, fed from %s" $name $macro_clock_pin [$buffer getName] [$feed getName]]
  incr index
}
set ::scan_reorder_mode [expr {$tree_stage eq "trial" ? "leaves" : "count"}]
source $flow_dir/common/scan_reorder.tcl
detailed_placement
global_connect

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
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
