# The session's preamble sets study_liberty, study_view (empty when flat),
# study_source (netlist or database), study_netlists, study_parasitics ({instance
# file} pairs), study_database, study_lef, study_estimate (placement or
# global_routing), study_sdc, study_corner, study_endpoints (a class and
# pin list, or empty), study_remove and study_out.

foreach path $study_liberty {
  read_liberty $path
}
if {$study_view ne ""} {
  read_liberty $study_view
}

if {$study_source eq "netlist"} {
  foreach path $study_netlists {
    read_verilog $path
  }
  link_design skua_rs
  foreach {instance path} $study_parasitics {
    if {$instance eq ""} {
      read_spef $path
    } else {
      read_spef -path $instance $path
    }
  }
} else {
  foreach path $study_lef {
    read_lef $path
  }
  read_db $study_database
}

set ::clock_tree_built 1
read_sdc $study_sdc
set_propagated_clock [all_clocks]
if {$study_source eq "database"} {
  source $study_platform/setRC.tcl
  set_wire_rc -clock -layer M5
  # global routes as the level's global-route stage makes them
  if {$study_estimate eq "global_routing"} {
    source $study_tech
    set flow_dir flow
    source flow/skua_rs/config.tcl
    set_routing_layers -signal $tech_signal_layers(skua_rs) -clock $tech_clock_layers(skua_rs)
    dict for {layer share} $route_adjustments {
      set_global_routing_layer_adjustment $layer $share
    }
    source flow/skua_rs/route_regions.tcl
    global_route -congestion_iterations 100 -allow_congestion
  }
  estimate_parasitics -$study_estimate
}

set results {}
foreach cell [all_registers -cells] {
  if {[string match g_results* [get_full_name $cell]]} {
    lappend results $cell
  }
}
if {[llength $results] == 0} {
  error "clock study: no result buffer register"
}
set ports [get_pins -quiet u_bank*/result_*]
if {[llength $ports] == 0} {
  set ports [get_pins -quiet -hierarchical u_bank*/result_*]
}
if {[llength $ports] == 0} {
  error "clock study: no partition result port"
}

proc write_paths {file side} {
  global ports results
  report_checks -path_delay $side -through $ports -to $results -group_path_count 100000 \
    -endpoint_path_count 1 -format json > $file.raw
  set handle [open $file.raw]
  set text [read $handle]
  close $handle
  set start [string first "\{" $text]
  if {$start < 0} {
    error "clock study: no path report in $file.raw"
  }
  set handle [open $file w]
  puts $handle [string range $text $start end]
  close $handle
  file delete $file.raw
}

# every result buffer register: clock arrival and the worst slack into and out of it
proc write_registers {file} {
  global results
  set handle [open $file w]
  puts $handle "register\tclock_net\tclock_early\tclock_late\td_min\td_max\tq_min\tq_max"
  foreach cell $results {
    set clock [lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0]
    if {$clock eq ""} {
      continue
    }
    set d_min ""
    set d_max ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      if {[lsearch {D} [get_property $pin lib_pin_name]] < 0} {
        continue
      }
      set d_min [get_property $pin slack_min]
      set d_max [get_property $pin slack_max]
    }
    set q_min ""
    set q_max ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach {key property} {q_min slack_min q_max slack_max} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && ([set $key] eq "" || $value < [set $key])} {
          set $key $value
        }
      }
    }
    puts $handle [join [list [get_full_name $cell] [get_full_name [get_nets -of_objects $clock]] \
      [get_property $clock arrival_min_rise] [get_property $clock arrival_max_rise] \
      $d_min $d_max $q_min $q_max] "\t"]
  }
  close $handle
}

# hold slack at the pins that the repair's buffers drive, by class
proc write_endpoints {file} {
  global study_endpoints
  if {$study_endpoints eq ""} {
    return
  }
  set input [open $study_endpoints]
  gets $input
  set handle [open $file w]
  puts $handle "class\tpin\tslack_min"
  while {[gets $input line] >= 0} {
    lassign [split $line "\t"] kind name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "clock study: no pin $name"
    }
    puts $handle "$kind\t$name\t[get_property $pin slack_min]"
  }
  close $input
  close $handle
}

set side [expr {$study_corner eq "fast" ? "min" : "max"}]
write_endpoints $study_out.endpoints.tsv
write_paths $study_out.paths.json $side
write_registers $study_out.registers.tsv
if {$study_corner eq "slow"} {
  write_paths $study_out.hold.json min
}

# the repair's hold buffers taken out of the timing: each one's cell delay and
# its output wire are assigned zero. Removing the cells from the timer's
# netlist dropped the session without a message (OpenSTA, SPEF loaded).
if {$study_remove ne ""} {
  set removed 0
  foreach cell [get_cells -quiet $study_remove] {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set_assigned_delay -cell -from $input -to $output 0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
      if {[get_property $pin direction] eq "input"} {
        set_assigned_delay -net -from $output -to $pin 0
      }
    }
    incr removed
  }
  if {$removed == 0} {
    error "clock study: nothing matches $study_remove"
  }
  puts "clock study: $removed hold buffers timed as zero delay"
  write_paths $study_out.removed.paths.json $side
  write_registers $study_out.removed.registers.tsv
  write_endpoints $study_out.removed.endpoints.tsv
  if {$study_corner eq "slow"} {
    write_paths $study_out.removed.hold.json min
  }
}
puts "clock study: done"
