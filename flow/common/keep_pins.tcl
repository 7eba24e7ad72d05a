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
  # the shape is written in database units, since a pin of an odd size
  # placed by its centre comes out a unit off
  lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus PLACED
  incr kept
}
puts "keep_pins: $kept pins as in $::env(KEEP_PINS_LEF)"
