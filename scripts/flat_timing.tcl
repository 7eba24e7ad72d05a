# The session's preamble sets flat_liberty, flat_netlists, flat_top,
# flat_parasitics ({instance file} pairs, an empty instance for the top),
# flat_instances, flat_sdc, flat_mode, flat_corner, flat_out and flat_tasks.
# Other scripts in the same session use the procs below.

foreach path $flat_liberty {
  read_liberty $path
}
foreach path $flat_netlists {
  read_verilog $path
}
link_design $flat_top

# each copy of a partition takes the partition's own extraction
foreach {instance path} $flat_parasitics {
  if {$instance eq ""} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
}

# the trees are built, so port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

proc figure {key value} {
  global figures_file
  puts $figures_file "$key $value"
  puts "$key $value"
}

proc ps {value} {
  format %.1f $value
}

# worst slack of each endpoint and capture clock: {clock {endpoint {slack startpoint}}}
proc endpoint_slacks {side} {
  set found {}
  set paths [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $found $clock $endpoint] && [lindex [dict get $found $clock $endpoint] 0] <= $slack} {
      continue
    }
    dict set found $clock $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
  }
  return $found
}

proc level_of {pin} {
  global flat_instances
  foreach instance $flat_instances {
    if {[string match "$instance/*" $pin]} {
      return $instance
    }
  }
  return top
}

if {"timing" ni $flat_tasks} {
  return
}

set tag ${flat_mode}_$flat_corner
set figures_file [open $flat_out/$tag.figures w]

# every loaded net must carry extracted parasitics
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: unreadable parasitic annotation report:\n$annotation"
}
figure flat_unannotated_drivers_$tag [expr {$unannotated + $partial}]
set handle [open $flat_out/$tag.annotation.rpt w]
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
puts $handle $text
close $handle

# slack by capture clock
foreach side {max min} check {setup hold} {
  set slacks [endpoint_slacks $side]
  set worst ""
  set total 0.0
  set failing 0
  set crossing {}
  foreach clock [lsort [dict keys $slacks]] {
    set clock_worst ""
    set clock_total 0.0
    set clock_failing 0
    dict for {endpoint record} [dict get $slacks $clock] {
      lassign $record slack startpoint
      if {$clock_worst eq "" || $slack < $clock_worst} {
        set clock_worst $slack
      }
      if {$slack < 0} {
        set clock_total [expr {$clock_total + $slack}]
        incr clock_failing
      }
      if {[level_of $endpoint] ne [level_of $startpoint]} {
        lappend crossing [list $slack $startpoint $endpoint]
      }
    }
    figure flat_${check}_wns_ps_${tag}_$clock [ps $clock_worst]
    figure flat_${check}_tns_ps_${tag}_$clock [ps $clock_total]
    figure flat_${check}_failing_${tag}_$clock $clock_failing
    figure flat_${check}_endpoints_${tag}_$clock [dict size [dict get $slacks $clock]]
    if {$worst eq "" || $clock_worst < $worst} {
      set worst $clock_worst
    }
    set total [expr {$total + $clock_total}]
    incr failing $clock_failing
  }
  if {$worst eq ""} {
    error "flat timing: no $check path in $tag"
  }
  figure flat_${check}_wns_ps_$tag [ps $worst]
  figure flat_${check}_tns_ps_$tag [ps $total]
  figure flat_${check}_failing_$tag $failing

  # endpoints whose worst path starts on the other side of a partition edge
  set crossing [lsort -real -index 0 $crossing]
  figure flat_${check}_crossing_endpoints_$tag [llength $crossing]
  if {[llength $crossing] > 0} {
    figure flat_${check}_crossing_wns_ps_$tag [ps [lindex $crossing 0 0]]
  }
  set handle [open $flat_out/$tag.$check.crossing.txt w]
  puts $handle "slack_ps startpoint endpoint"
  foreach path $crossing {
    puts $handle [format "%.1f %s %s" {*}$path]
  }
  close $handle
}

# worst paths through each partition edge, whichever side they end on
set boundary [get_pins -of_objects [get_cells $flat_instances]]
foreach side {max min} check {setup hold} {
  set handle [open $flat_out/$tag.$check.boundary.rpt w]
  with_output_to_variable text {
    report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1
  }
  puts $handle $text
  close $handle
  set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "flat timing: no $check path through the partition edges in $tag"
  }
  figure flat_${check}_boundary_wns_ps_$tag [ps $worst]
}

# worst paths of every group
set handle [open $flat_out/$tag.paths.rpt w]
foreach side {max min} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  }
  puts $handle $text
}
close $handle

puts $figures_file "flat_done_$tag 1"
close $figures_file
