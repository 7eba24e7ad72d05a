source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/$level/config.tcl
load_stage route
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
set block [ord::get_db_block]
file delete $build/eco.timing.txt

# repair at placement can leave an output port on a logic gate (reg_ack in
# run 018); such a port gets a buffer of its own beside it
set master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
set touched {}
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
    continue
  }
  # the port keeps a net of its own name, which netlists write as the port
  set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
  set name [$net getName]
  $net rename "port_net_$index"
  set port_net [odb::dbNet_create $block $name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend touched $net
  puts "eco: [$bterm getName] was driven by [$driver getName]"
  incr index
}
detailed_placement
global_connect
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# setup, hold and limits on the extracted routes. The repair reads most
# nets' parasitics quickly, about 2% off, so it aims 20 ps below the 320 ps
# slew limit.
set_max_transition 300 [current_design]

# the functional SDC holds scan_en by case analysis, so no earlier repair saw
# the slew of its tree; sign-off judges it in both modes
unset_case_analysis [get_ports scan_en]
# Ring registers whose clock the routed trunk delays far behind the others
# lose a level of the tree: the buffer above their leaf buffers is taken
# out when it drives nothing else. In run 024 a trunk net that had to reach
# the north edge through the partition's strip was drawn 238 um over a span
# of 106 um, which the tree stage's estimate could not see, and put 14 top
# registers 95 ps behind the mean and the ring clock's skew at 125 ps.
set clock_late_limit 75
extract_parasitics -for_timing -ext_model_file $tech_platform/rcx_patterns.rules
set_propagated_clock [all_clocks]
set arrivals {}
foreach pin [all_registers -clock clk_ring -clock_pins] {
  set full [get_full_name $pin]
  set inst [$block findInst [string range $full 0 [string last / $full]-1]]
  set arrival [get_property $pin arrival_max_rise]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [string is double -strict $arrival]} {
    dict set arrivals $inst $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set late {}
dict for {inst arrival} $arrivals {
  if {$arrival >= $mean + $clock_late_limit} {
    set leaf [net_driver [[$inst findITerm CLK] getNet]]
    if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]] && ![dict exists $late $leaf]} {
      dict set late $leaf [list $inst $arrival]
    }
  }
}
set moved {}
dict for {leaf record} $late {
  lassign $record inst arrival
  if {[dict exists $moved $leaf]} {
    continue
  }
  set above_net [[$leaf findITerm A] getNet]
  set above [net_driver $above_net]
  if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
    continue
  }
  set only_buffers 1
  foreach iterm [$above_net getITerms] {
    if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set only_buffers 0
    }
  }
  if {!$only_buffers || [llength [$above_net getBTerms]] > 0} {
    continue
  }
  set feed [[$above findITerm A] getNet]
  puts [format "eco: %s at %.1f ps, %.1f ps behind the ring registers' mean; %s taken out of its tree" \
    [$inst getName] $arrival [expr {$arrival - $mean}] [$above getName]]
  foreach iterm [$above_net getITerms] {
    if {![$iterm isOutputSignal]} {
      dict set moved [$iterm getInst] 1
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $above
  odb::dbNet_destroy $above_net
  if {[$feed getWire] ne "NULL"} {
    odb::dbWire_destroy [$feed getWire]
  }
}

# the buffers of four sizes or smaller on those leaves' way up the tree are
# made BUFx12f, whose delay depends less on the long wires they drive
set upsized {}
dict for {leaf record} $late {
  set inst $leaf
  for {set level 0} {$level < 4 && $inst ne ""} {incr level} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[regexp {^BUFx[234]_} [[$inst getMaster] getName]] && ![dict exists $upsized [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
      dict set upsized [$inst getName] 1
      foreach term {A Y} {
        set net [[$inst findITerm $term] getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
}
# the register files' clock buffers hang long feed wires on the tree; a
# small tree buffer that drives one is made BUFx12f as well, because in run
# 024 two of them (BUFx4) put two agent port registers 60 ps behind their mean
foreach inst [$block getInsts] {
  if {![string match clkbuf_regfile_* [$inst getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && [regexp {^BUFx[234]_} [[$driver getMaster] getName]] && ![dict exists $upsized [$driver getName]]} {
    $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    dict set upsized [$driver getName] 1
    foreach term {A Y} {
      set net [[$driver findITerm $term] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
if {[dict size $upsized] > 0} {
  puts "eco: [dict size $upsized] clock buffers made BUFx12f: [dict keys $upsized]"
  detailed_placement
}
unset_propagated_clock [all_clocks]

# the repair's own global routes may run over the adjusted capacity within
# the physical tracks, as the level's global routes do
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  puts "global_route: overflow within the physical tracks accepted (grt_allow_congestion)"
}
source $::env(ROUTED_REPAIR)
# the repair keeps 20 ps of hold in hand: its extraction reads a scan link
# between two of the top's leaves 14 ps better at FF than sign-off's, which
# left run 024 1.0 ps short with no margin and 2.3 ps short with 5 ps
repair_routed $eco_setup_margin 20
save_stage eco

extract_parasitics -for_timing -ext_model_file $tech_platform/rcx_patterns.rules
report_corners $build/eco.timing.txt extracted
