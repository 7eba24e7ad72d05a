# the reset synchronizers' outputs reach their registers through buffer trees
# that placement builds and repairs. Later repairs took these trees apart on
# the top with the copy chains: the tree stage removed their strongest buffers
# and the routed repairs sized one down and hung a small buffer on a branch,
# so that the ring reset reached the chains' registers up to 345 ps later at
# sign-off than placement had timed it (the placement margin is 265 ps). From
# the tree stage on, the trees stay as placement left them: their nets and
# buffers are marked do-not-touch, so no repair changes them.
proc keep_reset_trees {block} {
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match {u_reset_control.*.stage2*} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  if {[llength $queue] == 0} {
    error "reset trees: no reset synchronizer output found"
  }
  set nets 0
  set buffers 0
  set loads 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    incr nets
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        incr loads
      }
    }
  }
  puts [format "reset trees: %d nets and %d buffers kept, %d loads" $nets $buffers $loads]
}
