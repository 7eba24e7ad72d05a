# The tree balances the ring port registers with every other register, and
# the ingress slot registers came out about 38 ps after the egress registers
# (run 022), over the 30 ps that the ring ports allow from their mean. The
# registers more than port_balance_target ahead of the latest get a clock
# buffer of their own, one leaf net at a time, until the group spans no more
# than twice that.
proc port_register_clock_pins {inputs outputs} {
  set pins {}
  foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend pins [get_full_name [get_cells -of_objects $pin]]/CLK
    }
  }
  foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      lappend pins [get_full_name [get_cells -of_objects $pin]]/CLK
    }
  }
  return [lsort -unique $pins]
}

proc port_arrivals {names} {
  set arrivals {}
  foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] == 1} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        dict set arrivals $name $arrival
      }
    }
  }
  return $arrivals
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

estimate_parasitics -placement
set port_pins [port_register_clock_pins {ring_cw_in_* ring_ccw_in_*} {ring_cw_out_* ring_ccw_out_*}]
set block [ord::get_db_block]
for {set round 0} {$round <= $port_balance_rounds} {incr round} {
  set arrivals [port_arrivals $port_pins]
  if {[dict size $arrivals] == 0} {
    error "cts: no ring port register found"
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "cts: %d ring port registers, %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
    [llength $times] $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
  # a delay buffer moves a register by more than the target, so a group that
  # spans no more than twice the target is left as it is
  if {$high - $low <= 2 * $port_balance_target || $round == $port_balance_rounds} {
    break
  }
  # a leaf net whose port registers come more than the target after the mean
  # is fed from one level higher up the tree: in the ECO's top one leaf of
  # twelve slot registers came 25 ps after the other 464, and delaying those
  # put up to 33 registers on one small buffer
  set late {}
  dict for {name arrival} $arrivals {
    if {$arrival > $mean + $port_balance_target} {
      set slash [string last / $name]
      set leaf [net_driver [[[$block findInst [string range $name 0 $slash-1]] findITerm CLK] getNet]]
      if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
        dict set late $leaf 1
      }
    }
  }
  set lifted 0
  foreach leaf [dict keys $late] {
    set above [net_driver [[$leaf findITerm A] getNet]]
    if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
      continue
    }
    set feed [[$above findITerm A] getNet]
    set fed [[$leaf findITerm A] getNet]
    puts "cts: [$leaf getName] fed from [$feed getName], above [$above getName]"
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $feed
    if {[llength [$fed getITerms]] == 1} {
      odb::dbInst_destroy $above
      odb::dbNet_destroy $fed
    }
    incr lifted
  }
  if {$lifted > 0} {
    estimate_parasitics -placement
    continue
  }

  set early {}
  dict for {name arrival} $arrivals {
    if {$arrival < $high - $port_balance_target} {
      set slash [string last / $name]
      set iterm [[$block findInst [string range $name 0 $slash-1]] findITerm CLK]
      dict lappend early [[$iterm getNet] getName] $name
    }
  }
  set index 0
  dict for {net names} $early {
    insert_buffer -load_pins [get_pins [lmap name $names {string map {[ \\[ ] \\]} $name}]] \
      -buffer_cell $port_clock_buffer -buffer_name port_clock_${round}_$index -net_name port_clock_${round}_$index
    incr index
  }
  puts "cts: round $round delays [llength [concat {*}[dict values $early]]] ring port registers on $index leaf nets"
  estimate_parasitics -placement
}
