# One corner a session, as sign-off times the modes, in a session that holds
# the layout: the port budgets' reference register is the one nearest the mean
# clock arrival at this corner, on the hand-off extraction, and at_mean_arrival
# leaves the macros' clock pins out of the mean only where it finds them in a
# layout database, as in sign-off's sessions.
set corner $::env(SDC_CORNER)
foreach path $::env(SDC_LEF) {
  read_lef $path
}
foreach path $::env(SDC_LIBERTY) {
  read_liberty $path
}
read_def $::env(SDC_DEF)
read_spef $::env(SDC_SPEF)

# the port budgets count from the mean clock arrival at the port registers,
# which the constraints find once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_CONSTRAINTS)

set raw $::env(SDC_OUT).raw
write_sdc -no_timestamp -digits 3 $raw

# the standalone file states its units, which are the first library's
set units [sta::redirect_string_begin; report_units; sta::redirect_string_end]
if {![regexp {time 1(\w+)} $units -> time] || ![regexp {capacitance 1(\w+)} $units -> capacitance]} {
  error "handoff_sdc: cannot read the units from '$units'"
}
set stream [open $raw]
set text [read $stream]
close $stream
set stream [open $::env(SDC_OUT) w]
puts $stream "set_units -time $time -capacitance $capacitance"
puts -nonewline $stream $text
close $stream
file delete $raw

# each reference register against the mean clock arrival, for the tolerance
# of the hand-off check
set references [lsort -unique [regexp -all -inline {\-clock \[get_clocks \{\w+\}\] [^\n]*?-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
set seen {}
foreach reference $references {
  regexp {get_clocks \{(\w+)\}.*get_pins \{([^\}]*)\}} $reference -> clock pin
  if {[dict exists $seen $clock $pin]} {
    continue
  }
  dict set seen $clock $pin 1
  set arrival [sta::redirect_string_begin; report_arrival -digits 3 [get_pins $pin]; sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $arrival -> early late]} {
    error "handoff_sdc: cannot read the arrival at $pin: $arrival"
  }
  set mean [mean_clock_arrival $clock]
  puts [format "reference %s %s %s: %.2f ps from the mean arrival %.2f ps" $clock $corner $pin \
    [expr {($early + $late) / 2.0 - $mean}] $mean]
}
