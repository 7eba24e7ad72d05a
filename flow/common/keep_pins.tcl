# an ECO keeps the frozen layout's pins: every signal pin goes back to its
# shape in the frozen hand-off LEF, after the pin placer has run
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shapes {}
set lef [open $::env(KEEP_PINS_LEF)]
set pin ""
while {[gets $lef line] >= 0} {
  set line [string trim $line]
  if {[regexp {^PIN (\S+)$} $line -> pin]} {
    dict set shapes $pin {}
  } elseif {$pin ne "" && [regexp {^LAYER (\S+) ;$} $line -> layer]} {
    continue
  } elseif {$pin ne "" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;$} $line -> x0 y0 x1 y1]} {
    dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
  } elseif {$pin ne "" && $line eq "END $pin"} {
    set pin ""
  }
}
close $lef

set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
    error "keep_pins: $name has no single shape in $::env(KEEP_PINS_LEF)"
  }
  lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr kept
}
puts "keep_pins: $kept pins as in $::env(KEEP_PINS_LEF)"
