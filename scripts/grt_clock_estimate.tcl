source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/$level/config.tcl
set out $::env(ESTIMATE_OUT)
file mkdir $out
load_stage cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tree of the ring clock, from its port through buffers, inverters and clock
# gates down to the register and partition clock pins
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set tree [open $out/tree.tsv w]
puts $tree "net\tlevel\tdriver\tdriver_cell\tndr\tfanout\thpwl_um\tloads"
set clock_nets {}
set tree_pins {}
set pending [list [list [[$block findBTerm clk_ring] getNet] 0 clk_ring port]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net depth driver driver_cell
  lappend clock_nets [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lappend loads [iterm_name $iterm]
    lappend tree_pins [iterm_name $iterm]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      set output [output_iterm $inst]
      lappend tree_pins [iterm_name $output]
      lappend pending [list [$output getNet] [expr {$depth + 1}] [iterm_name $output] $master]
    }
  }
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  set box [$net getTermBBox]
  set hpwl [expr {([$box getDX] + [$box getDY]) / double($dbu)}]
  puts $tree [format "%s\t%d\t%s\t%s\t%s\t%d\t%.2f\t%s" [$net getName] $depth $driver $driver_cell \
    $rule_name [llength $loads] $hpwl [join $loads ,]]
}
close $tree
puts "clock estimate: [llength $clock_nets] nets and [llength $tree_pins] pins on the ring clock's tree"

# slow-corner late arrival at every pin of the tree
proc write_arrivals {file pins} {
  set handle [open $file w]
  foreach name $pins {
    set pin [sta::find_pin $name]
    puts $handle "$name\t[get_property $pin arrival_max_rise]\t[get_property $pin slew_max_rise]"
  }
  close $handle
}

proc write_latency {file} {
  set handle [open $file w]
  foreach corner {slow fast} {
    puts $handle "corner $corner"
    with_output_to_variable latency [list report_clock_latency -clock clk_ring -corner $corner -digits 1]
    puts $handle $latency
  }
  close $handle
}

estimate_parasitics -placement -spef_file $out/placement.spef
write_arrivals $out/placement.arrivals.tsv $tree_pins
write_latency $out/placement.latency.txt

# global route as the level's global-route stage makes it; a trial file can
# change the settings before the route
set_routing_layers -signal $tech_signal_layers($level) -clock $tech_clock_layers($level)
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
if {[file exists $flow_dir/$level/route_regions.tcl]} {
  source $flow_dir/$level/route_regions.tcl
}
if {[info exists ::env(ESTIMATE_TRIAL)] && $::env(ESTIMATE_TRIAL) ne ""} {
  source $::env(ESTIMATE_TRIAL)
}
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing -spef_file $out/global_route.spef
write_arrivals $out/global_route.arrivals.tsv $tree_pins
write_latency $out/global_route.latency.txt
set net_objects [get_nets -of_objects [get_ports clk_ring]]
foreach name $tree_pins {
  set pin [sta::find_pin $name]
  if {[get_property $pin direction] eq "output"} {
    lappend net_objects [get_nets -of_objects $pin]
  }
}
report_wire_length -net $net_objects -global_route -verbose -file $out/global_route.wire_length.txt
write_guides $out/global_route.guide
