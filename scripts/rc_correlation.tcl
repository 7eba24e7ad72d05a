# The session's preamble sets rc_out and rc_source, which is "estimate"
# (rc_database, a global-routed database, rc_layer_rc, the layer tables to
# source in order, rc_sdc and rc_liberty), "extracted" (rc_netlist, rc_top,
# rc_spef, rc_sdc and rc_liberty) or "routed" (rc_database, a routed
# database, rc_sdc and rc_liberty). The first two write the wire delay from
# each signal net's driver to each of its loads at the slow corner, with
# clocks ideal in both; the third writes the drawn length of each net by
# layer and the names of the clock networks' nets.

foreach path $rc_liberty {
  read_liberty $path
}

if {$rc_source eq "routed"} {
  read_db $rc_database
  read_sdc $rc_sdc
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $rc_out.new
  set handle [open $rc_out.clocks.new w]
  set clock_nets 0
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[sta::is_clock $pin]} {
        puts $handle [get_full_name $net]
        incr clock_nets
        break
      }
    }
  }
  close $handle
  file rename -force $rc_out.clocks.new $rc_out.clocks
  file rename -force $rc_out.new $rc_out
  puts "rc correlation: routed lengths written, $clock_nets clock nets"
  return
}

if {$rc_source eq "estimate"} {
  read_db $rc_database
} else {
  read_verilog $rc_netlist
  link_design $rc_top
}
read_sdc $rc_sdc

if {$rc_source eq "estimate"} {
  foreach path $rc_layer_rc {
    source $path
  }
  estimate_parasitics -global_routing -spef_file $rc_out.spef
  if {$rc_lengths} {
    report_wire_length -net [get_nets *] -global_route -verbose -file $rc_out.lengths
  }
} else {
  read_spef $rc_spef
}

set handle [open $rc_out.new w]
puts $handle "net\tdriver\tload\tdelay_ps"
set skipped 0
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers $port
    } else {
      lappend loads $port
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    incr skipped
    continue
  }
  set clock 0
  foreach pin [concat $drivers $loads] {
    if {![get_property $pin is_port] && [sta::is_clock $pin]} {
      set clock 1
    }
  }
  if {$clock} {
    continue
  }
  set driver [lindex $drivers 0]
  set name [get_full_name $net]
  foreach load $loads {
    set delay 0.0
    foreach edge [get_timing_edges -from $driver -to $load] {
      foreach property {delay_max_rise delay_max_fall} {
        set value [get_property $edge $property]
        if {[string is double -strict $value] && $value > $delay} {
          set delay $value
        }
      }
    }
    puts $handle [format "%s\t%s\t%s\t%.4f" $name [get_full_name $driver] [get_full_name $load] $delay]
  }
}
close $handle
file rename -force $rc_out.new $rc_out
puts "rc correlation: $rc_source delays written, $skipped nets without one driver and a load"
