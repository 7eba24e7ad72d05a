set top $::env(CHECK_TOP)

foreach path $::env(CHECK_LEF) {
  read_lef $path
}
foreach path $::env(CHECK_LIBERTY) {
  read_liberty $path
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# the analysis that sign-off runs, written out although it is the timer's default
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# every view of a block has the same pins as its LEF, in the same direction
proc liberty_bits {cell} {
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set bits [get_name $member] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set bits [get_name $port] [sta::liberty_port_direction $port]
    }
  }
  $ports finish
  return $bits
}

proc lef_bits {master} {
  set bits {}
  foreach mterm [$master getMTerms] {
    set direction [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] eq "POWER"} {
      set direction power
    } elseif {[$mterm getSigType] eq "GROUND"} {
      set direction ground
    } elseif {$direction eq "inout"} {
      set direction bidirect
    }
    dict set bits [$mterm getName] $direction
  }
  return $bits
}

proc compare {label expected found} {
  set faults 0
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      puts "FAIL view $label: pin $name missing"
      incr faults
    } elseif {[dict get $found $name] ne $direction} {
      puts "FAIL view $label: pin $name is [dict get $found $name], not $direction"
      incr faults
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      puts "FAIL view $label: pin $name extra"
      incr faults
    }
  }
  return $faults
}

set faults 0
foreach block $::env(CHECK_BLOCKS) {
  set master [[ord::get_db] findMaster $block]
  set cells [get_lib_cells -quiet */$block]
  if {$master eq "NULL" || [llength $cells] != 1} {
    puts "FAIL view $block: [expr {$master eq "NULL" ? "no LEF macro" : "[llength $cells] Liberty cells"}]"
    incr faults
    continue
  }
  set lef [lef_bits $master]
  set liberty [liberty_bits [lindex $cells 0]]
  set block_faults [compare "$block Liberty against LEF" $lef $liberty]
  if {$block eq $top} {
    set netlist {}
    foreach port [get_ports *] {
      dict set netlist [get_full_name $port] [get_property $port direction]
    }
    dict for {name direction} $lef {
      if {$direction in {power ground}} {
        dict unset lef $name
      }
    }
    incr block_faults [compare "$block LEF against the netlist" $netlist $lef]
  }
  if {$block_faults == 0} {
    puts "PASS view $block: [dict size $liberty] pins alike in LEF and Liberty"
  }
  incr faults $block_faults
}

# parasitics on every net that reaches a load; the partitions' spare outputs
# drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "FAIL parasitics: cannot read the annotation report"
  incr faults
} else {
  set unannotated 0
  set spare 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$loads > 0} {
      incr unannotated
      puts "unannotated $name"
    } else {
      incr spare
    }
  }
  if {$unannotated > 0} {
    puts "FAIL parasitics: $unannotated drivers of loaded nets without parasitics"
    incr faults
  } else {
    puts "PASS parasitics: every driver of a loaded net annotated ($spare without a load)"
  }
}

foreach {side check} {max setup min hold} {
  puts [format "SLACK %s %.3f" $check [expr {[sta::time_sta_ui [sta::worst_slack_cmd $side]]}]]
}
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
puts "VIEW FAULTS $faults"
