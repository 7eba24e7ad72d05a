# The tree is balanced on estimated wires. On global routes the top's own
# register clocks come 80 to 100 ps later while the partitions' clock pins
# move by about 30 ps, which fails hold on every path from a partition port
# into the top's result buffers (runs/016). Each partition clock pin
# therefore gets a chain of clock buffers worth the difference, measured
# here on both estimates at the result buffers' registers.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "global_route: no clock arrival on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

set bank_pins [get_pins u_bank*/clk_ring]
set register_pins [get_pins -hierarchical g_results*/CLK]

estimate_parasitics -placement
set register_placed [mean_arrival $register_pins]
set bank_placed [mean_arrival $bank_pins]
estimate_parasitics -global_routing
set register_routed [mean_arrival $register_pins]
set bank_routed [mean_arrival $bank_pins]
set shift [expr {($register_routed - $register_placed) - ($bank_routed - $bank_placed)}]
puts [format "global_route: registers %.1f to %.1f ps, partition pins %.1f to %.1f ps, shift %.1f ps" \
  $register_placed $register_routed $bank_placed $bank_routed $shift]

set target [expr {$bank_routed + $shift}]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set pin [get_pins $name/clk_ring]
  for {set stage 0} {$stage < $partition_clock_stages_max} {incr stage} {
    if {[get_property $pin arrival_max_rise] >= $target - $partition_clock_step / 2.0} {
      break
    }
    insert_buffer -load_pins [list $name/clk_ring] -buffer_cell $partition_clock_buffer \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -global_routing
  }
  puts [format "global_route: %s clock pin at %.1f ps after %d buffers" $name \
    [get_property $pin arrival_max_rise] $stage]
}
detailed_placement
