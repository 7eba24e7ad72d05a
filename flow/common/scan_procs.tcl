# procedures that stitching and re-ordering of the scan chains share

# each chain runs away from the scan ports' edge in the west half of its
# column and back in the east half, so both ends lie near the ports
proc chain_order {flops ports_north} {
  set west {}
  set east {}
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set away [expr {$ports_north ? "-decreasing" : "-increasing"}]
  set back [expr {$ports_north ? "-increasing" : "-decreasing"}]
  return [concat [lsort -real $away -index 2 $west] [lsort -real $back -index 2 $east]]
}

# a synchronizer's first stage is followed by its own second stage, so the
# shift path never adds a reader to a flop that may go metastable
proc keep_synchronizers_paired {order} {
  set names [lmap flop $order {lindex $flop 0}]
  set first_stages {}
  foreach flop $order {
    if {[regexp {^(.*)stage1(.*)$} [lindex $flop 0] -> head tail]
        && [lsearch -exact $names "${head}stage2${tail}"] >= 0} {
      dict set first_stages "${head}stage2${tail}" $flop
    }
  }
  set result {}
  foreach flop $order {
    if {[lsearch -exact [dict values $first_stages] $flop] >= 0} {
      continue
    }
    if {[dict exists $first_stages [lindex $flop 0]]} {
      lappend result [dict get $first_stages [lindex $flop 0]]
    }
    lappend result $flop
  }
  if {[llength $result] != [llength $order]} {
    error "scan stitch: synchronizer pairing lost flops"
  }
  return $result
}
