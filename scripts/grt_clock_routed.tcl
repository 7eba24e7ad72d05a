source $::env(FLOW_DIR)/common/corners.tcl
source $flow_dir/$level/config.tcl
set out $::env(ESTIMATE_OUT)
load_stage $::env(ROUTED_STAGE)
read_spef $::env(ROUTED_SPEF)

# the same pins and nets as the estimates of the tree stage
set pins {}
set handle [open $out/tree.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  foreach load [split [lindex $fields 7] ,] {
    lappend pins $load
  }
  if {[lindex $fields 3] ne "port"} {
    lappend pins [lindex $fields 2]
  }
}
close $handle

set arrivals [open $out/routed.arrivals.tsv w]
set net_objects [get_nets -of_objects [get_ports clk_ring]]
foreach name $pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  puts $arrivals "$name\t[get_property $pin arrival_max_rise]\t[get_property $pin slew_max_rise]"
  if {[get_property $pin direction] eq "output"} {
    lappend net_objects [get_nets -of_objects $pin]
  }
}
close $arrivals
report_wire_length -net $net_objects -detailed_route -verbose -file $out/routed.wire_length.txt
