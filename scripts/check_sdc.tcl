set objects {
  current_design get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
  all_inputs all_outputs all_clocks all_registers
}
set constraints {
  create_clock create_generated_clock group_path set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_sense set_sense set_ideal_network set_ideal_latency
  set_ideal_transition set_input_delay set_output_delay set_load set_driving_cell set_drive set_input_transition
  set_fanout_load set_port_fanout_number set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_min_capacitance set_max_fanout set_max_area set_max_time_borrow
  set_min_pulse_width set_clock_gating_check set_operating_conditions set_wire_load_model set_wire_load_mode
  set_wire_load_min_block_size set_wire_load_selection_group set_resistance set_units set_hierarchy_separator
  set_data_check set_voltage set_level_shifter_strategy set_level_shifter_threshold
}

# commands whose first value after the options is a number
set value_first {
  set_input_delay set_output_delay set_load set_max_delay set_min_delay set_clock_uncertainty set_clock_latency
  set_clock_transition set_input_transition set_timing_derate set_max_transition set_max_capacitance
  set_min_capacitance set_max_fanout set_drive set_resistance set_multicycle_path set_min_pulse_width
  set_fanout_load set_port_fanout_number set_max_time_borrow set_max_area set_case_analysis
}
# options followed by a name or an object rather than a number
set named_options {
  -clock -reference_pin -from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through
  -lib_cell -library -pin -from_pin -comment -source -master_clock -name -group -object_list -add_to
}
set numeric_options {-period -multiply_by -divide_by -duty_cycle -edge_shift -input_transition_rise -input_transition_fall}
set case_values {0 1 zero one rise rising fall falling}

proc number {word} {
  string is double -strict $word
}

proc object {command args} {
  return "@$command"
}

# the timer groups objects with list, which SDC allows
proc group {args} {
  foreach word $args {
    if {![string match @* $word]} {
      error "list of '$word', which is no object"
    }
  }
  return "@list"
}

proc constraint {command args} {
  global value_first named_options numeric_options case_values
  foreach word $args {
    if {[string match !* $word]} {
      error "[string range $word 1 end] inside $command"
    }
  }
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    if {$word in $named_options} {
      incr at
      continue
    }
    if {$word in $numeric_options} {
      incr at
      set value [lindex $args $at]
      if {$word eq "-period" && ![number $value]} {
        error "$command $word '$value' is not a number"
      }
      continue
    }
    if {$word eq "-waveform"} {
      incr at
      foreach edge [lindex $args $at] {
        if {![number $edge]} {
          error "$command -waveform edge '$edge' is not a number"
        }
      }
      continue
    }
    if {[regexp {^-[a-z_]} $word] || [string match @* $word]} {
      continue
    }
    if {$command in $value_first} {
      if {$command eq "set_case_analysis" ? $word ni $case_values : ![number $word]} {
        error "$command value '$word' is not a number"
      }
      return "!$command"
    }
  }
  if {$command in $value_first} {
    error "$command has no value"
  }
  return "!$command"
}

proc unknown_command {name args} {
  error "non-standard command '$name'"
}

proc check {path} {
  global objects constraints
  if {[catch {open $path} stream]} {
    puts "FAIL $path: cannot read it"
    return 1
  }
  set text [read $stream]
  close $stream

  set reader [interp create -safe]
  foreach command [$reader eval {info commands}] {
    $reader hide $command
  }
  foreach command $objects {
    $reader alias $command object $command
  }
  foreach command $constraints {
    $reader alias $command constraint $command
  }
  foreach command {source read_sdc include} {
    $reader alias $command apply {{name args} {error "sources a file"}} $command
  }
  $reader alias list group
  $reader alias unknown unknown_command

  set faults 0
  set commands 0
  set line 0
  set pending ""
  set start 0
  foreach row [split $text \n] {
    incr line
    if {$pending eq ""} {
      set start $line
      if {[regexp {^\s*(#|$)} $row]} {
        continue
      }
    }
    append pending $row \n
    if {![info complete $pending] || [regexp {\\$} $row]} {
      continue
    }
    incr commands
    if {[catch {$reader eval $pending} message]} {
      if {[string match {can't read *} $message]} {
        set message "unresolved variable: $message"
      }
      puts "FAIL $path:$start: $message"
      incr faults
    }
    set pending ""
  }
  if {$pending ne ""} {
    puts "FAIL $path:$start: command not closed at the end of the file"
    incr faults
  }
  interp delete $reader
  if {$commands == 0} {
    puts "FAIL $path: no command"
    return 1
  }
  if {$faults == 0} {
    puts "PASS $path: $commands standard commands, no variable, nothing sourced"
  }
  return [expr {$faults > 0}]
}

if {$argc == 0} {
  puts "usage: tclsh check_sdc.tcl FILE..."
  exit 2
}
set status 0
foreach path $argv {
  set status [expr {[check $path] || $status}]
}
exit $status
