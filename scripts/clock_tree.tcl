# Runs after scripts/flat_timing.tcl has read the flat design, and uses its
# procs. The preamble also sets clock_names, clock_block_pin and clock_ports
# ({clock inputs outputs}).

# midway between the early and the late arrival, so the derates cancel
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [lindex $sorted 0] [lindex $sorted end] $mean
}

set figures_file [open $flat_out/clock_tree.figures w]
set table [open $flat_out/clock_tree.sinks.tsv w]
puts $table "clock\tlevel\tlatency_ps\tpin"

# sinks: register and macro clock pins, each under the clocks that reach it
set sinks {}
set unclocked 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set time [latency $pin]
  if {$time eq ""} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  foreach clock $clocks {
    dict set sinks [get_name $clock] $name $time
    puts $table "[get_name $clock]\t[level_of $name]\t[format %.2f $time]\t$name"
  }
}
close $table
figure clock_unclocked_sinks $unclocked

foreach clock $clock_names {
  if {![dict exists $sinks $clock]} {
    error "clock tree: $clock reaches no register or macro clock pin"
  }
  set pins [dict get $sinks $clock]
  lassign [stats [dict values $pins]] low high mean
  figure clock_sinks_$clock [dict size $pins]
  figure clock_insertion_max_ps_$clock [ps $high]
  figure clock_insertion_min_ps_$clock [ps $low]
  figure clock_insertion_mean_ps_$clock [ps $mean]
  figure clock_skew_ps_$clock [ps [expr {$high - $low}]]

  # top trunk: arrival at the first cells inside each partition's clock pin
  set trunk_worst ""
  set inside_worst ""
  foreach instance $flat_instances {
    set bank_sinks [dict filter $pins key "$instance/*"]
    if {[dict size $bank_sinks] == 0} {
      continue
    }
    set entry {}
    foreach pin [get_pins -of_objects [get_nets $instance/$clock_block_pin]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set time [latency $pin]
      if {$time ne ""} {
        lappend entry $time
      }
    }
    if {[llength $entry] == 0} {
      error "clock tree: no timed cell on $instance/$clock_block_pin"
    }
    set trunk [tcl::mathfunc::max {*}$entry]
    lassign [stats [dict values $bank_sinks]] bank_low bank_high bank_mean
    set inside [expr {$bank_high - $trunk}]
    figure clock_trunk_ps_${clock}_$instance [ps $trunk]
    figure clock_partition_insertion_max_ps_${clock}_$instance [ps $inside]
    figure clock_partition_skew_ps_${clock}_$instance [ps [expr {$bank_high - $bank_low}]]
    if {$trunk_worst eq "" || $trunk > $trunk_worst} {
      set trunk_worst $trunk
    }
    if {$inside_worst eq "" || $inside > $inside_worst} {
      set inside_worst $inside
    }
  }
  if {$trunk_worst ne ""} {
    figure clock_trunk_max_ps_$clock [ps $trunk_worst]
    figure clock_partition_insertion_max_ps_$clock [ps $inside_worst]
  }
  set top_sinks [dict values [dict filter $pins script {pin time} {expr {[level_of $pin] eq "top"}}]]
  if {[llength $top_sinks] > 0} {
    lassign [stats $top_sinks] top_low top_high top_mean
    figure clock_top_insertion_max_ps_$clock [ps $top_high]
    figure clock_top_insertion_min_ps_$clock [ps $top_low]
  }
}

# port registers: those that capture straight from an input port or launch
# straight into an output port
foreach {clock inputs outputs} $clock_ports {
  set registers {}
  set ports [get_ports -quiet $inputs]
  if {[llength $ports] > 0} {
    foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [register_clock_pin [get_property $path endpoint]]
      if {$pin ne ""} {
        dict set registers [get_full_name $pin] 1
      }
    }
  }
  set ports [get_ports -quiet $outputs]
  if {[llength $ports] > 0} {
    foreach path [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [register_clock_pin [get_property $path startpoint]]
      if {$pin ne ""} {
        dict set registers [get_full_name $pin] 1
      }
    }
  }
  set times {}
  foreach name [dict keys $registers] {
    if {[dict exists $sinks $clock $name]} {
      lappend times [dict get $sinks $clock $name]
    }
  }
  figure clock_port_registers_$clock [llength $times]
  if {[llength $times] == 0} {
    error "clock tree: no port register found on $clock"
  }
  lassign [stats $times] low high mean
  figure clock_port_mean_ps_$clock [ps $mean]
  figure clock_port_spread_ps_$clock [ps [expr {max($high - $mean, $mean - $low)}]]
}

puts $figures_file "clock_done 1"
close $figures_file
