set level $::env(LEVEL)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

foreach path [concat $tech_lef $::env(EXTRA_LEF)] {
  read_lef $path
}
read_db $::env(BUILD_DIR)/final/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# masters without a signal pin: taps, fillers and decaps of either threshold
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "handoff: physical-only masters $physical"

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)

# supply straps above the signal layers, which the abstract gives as pins
set top_signal [[$tech findLayer [lindex [split $tech_signal_layers($level) -] end]] getRoutingLevel]
set top_supply [[$tech findLayer $tech_supply_pin_layer($level)] getRoutingLevel]
set dbu [$block getDbUnitsPerMicron]
set shapes [open $::env(SUPPLY_SHAPES) w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set routing [$layer getRoutingLevel]
      if {$routing > $top_signal && $routing <= $top_supply} {
        puts $shapes [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] [$layer getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
close $shapes
