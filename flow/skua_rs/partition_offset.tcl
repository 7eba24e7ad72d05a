# The tree balances the top's registers at the slow corner against the
# partitions' latest clock sink, but hold from the partitions' result ports
# binds at the fast corner, where the result registers are the partitions'
# earliest sinks. Each partition clock pin therefore gets clock buffers here,
# on the placement estimates that the tree was built on, until the result
# paths meet hold at the fast corner by partition_offset_margin. These
# estimates match the extracted clock of run 018 within 2 ps at the result
# buffers, where the global routes put it 50 to 90 ps late (runs/020).
proc result_hold_slack {name} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -corner fast \
      -through [get_pins $name/result_* -filter "direction == output"] \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "cts: no hold path from the result ports of $name"
  }
  return $worst
}

estimate_parasitics -placement
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set before [result_hold_slack $name]
  set slack $before
  for {set stage 0} {$stage < $partition_clock_stages_max && $slack < $partition_offset_margin} {incr stage} {
    insert_buffer -load_pins [list $name/clk_ring] -buffer_cell $partition_clock_buffer \
      -buffer_name ${name}_clock_offset -net_name ${name}_clock_offset
    estimate_parasitics -placement
    set slack [result_hold_slack $name]
  }
  puts [format "cts: %s result hold at fast %.1f ps, %.1f ps after %d clock buffers" $name $before $slack $stage]
}
