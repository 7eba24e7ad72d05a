# The chains are re-ordered by the leaf net that clocks them: the flops of one
# leaf follow each other, nearest first, and the leaves run out from the
# ports' edge and back. A shift path between two flops of one leaf sees almost
# no skew, so only the links from one leaf to the next can need a hold buffer.
# Stitched by location alone, most links join two leaves, and about 4,100 of
# the top's hold buffers sat on scan inputs (runs/018). Each chain keeps its
# flops, its ends and its partitions; only the order of its own flops changes.
#
# The order is found on a trial tree built on the placement and applied at
# placement (scan_reorder_mode given), so that a scan input times the same
# link from placement to sign-off. The tree stage only counts the links
# between its own leaves (scan_reorder_mode count).
source $flow_dir/common/scan_procs.tcl

proc reorder_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the scan inputs, partition scan inputs and chain ends that a net reaches,
# through up to 16 buffers and inverters, which are collected in the array
# via; a link deeper than that is not found, and the chain then stops here
proc reorder_hops {net via_name depth} {
  upvar $via_name via
  set hops {}
  if {$depth > 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend hops [list flop $inst $iterm]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend hops [list block $inst $iterm]
    } elseif {[string match scan_out_buffer_* [$inst getName]]} {
      lappend hops [list end $inst $iterm]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set found [reorder_hops $out via [expr {$depth + 1}]]
        foreach hop $found {
          lappend via([lindex $hop 1]) $inst
        }
        set hops [concat $hops $found]
      }
    }
  }
  # repair may have taken the scan_out buffer away
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend hops [list port $bterm ""]
    }
  }
  return $hops
}

# leaves run out and back from the ports' edge as the stitch's columns do,
# by their mean places; within a leaf each flop takes the nearest next
proc leaf_order {block chain leaves entry_place} {
  set centres {}
  dict for {leaf members} $leaves {
    set sx 0.0
    set sy 0.0
    foreach flop $members {
      set sx [expr {$sx + [lindex $flop 1]}]
      set sy [expr {$sy + [lindex $flop 2]}]
    }
    lappend centres [list $leaf [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  }
  set die [$block getDieArea]
  set port_y [[[$block findBTerm "scan_out\[$chain\]"] getBBox] yMin]
  set ports_north [expr {$port_y > ([$die yMin] + [$die yMax]) / 2}]

  lassign $entry_place px py
  set order {}
  foreach centre [chain_order $centres $ports_north] {
    set members [dict get $leaves [lindex $centre 0]]
    while {[llength $members] > 0} {
      set nearest 0
      set nearest_distance -1
      for {set i 0} {$i < [llength $members]} {incr i} {
        set flop [lindex $members $i]
        set distance [expr {abs([lindex $flop 1] - $px) + abs([lindex $flop 2] - $py)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
          set nearest $i
          set nearest_distance $distance
        }
      }
      set flop [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $flop
      set px [lindex $flop 1]
      set py [lindex $flop 2]
    }
  }
  set order [keep_synchronizers_paired $order]
  return $order
}

# the order found on the trial tree, which must hold exactly the chain's flops
proc given_order {chain flops} {
  if {![dict exists $::scan_given_orders $chain]} {
    error "scan reorder: no order given for chain $chain"
  }
  set by_name {}
  foreach flop $flops {
    dict set by_name [lindex $flop 0] $flop
  }
  set order {}
  foreach name [dict get $::scan_given_orders $chain] {
    if {![dict exists $by_name $name]} {
      error "scan reorder: chain $chain has no flop $name"
    }
    lappend order [dict get $by_name $name]
    dict unset by_name $name
  }
  if {[dict size $by_name] > 0} {
    error "scan reorder: the order of chain $chain leaves out [lindex [dict keys $by_name] 0]"
  }
  return $order
}

proc reorder_chain {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan reorder: no net on scan_in\[$chain\]"
  }
  set net [$port getNet]
  set flops {}
  set entry ""
  set entry_place ""
  set via_buffers {}
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    array unset via
    set hops [reorder_hops $net via 0]
    if {[llength $hops] != 1} {
      error "scan reorder: chain $chain reaches [llength $hops] scan inputs after [$net getName]"
    }
    lassign [lindex $hops 0] kind inst iterm
    if {[llength $flops] > 0 && [info exists via($inst)]} {
      set via_buffers [concat $via_buffers $via($inst)]
    }
    if {$kind in {end port}} {
      set end $inst
      set end_kind $kind
      break
    }
    if {$kind eq "block"} {
      if {[llength $flops] > 0} {
        error "scan reorder: chain $chain enters [$inst getName] after own flops"
      }
      set pin [[$iterm getMTerm] getName]
      regsub {^scan_in} $pin scan_out out_pin
      set out [$inst findITerm $out_pin]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        error "scan reorder: [$inst getName]/$out_pin is open"
      }
      set net [$out getNet]
      set entry_place [reorder_location $out]
      continue
    }
    if {[llength $flops] == 0} {
      set entry [$iterm getNet]
      if {$entry_place eq ""} {
        set entry_place [reorder_location $iterm]
      }
    }
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] $x $y $inst]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan reorder: [$inst getName]/QN is open"
    }
  }
  if {$end eq ""} {
    error "scan reorder: chain $chain has no end"
  }

  # leaves in the order found, their flops, and the mean place of each
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[lindex $flop 3] findITerm CLK] getNet] $flop
  }
  set links_before 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i 3] findITerm CLK] getNet] ne [[[lindex $flops $i-1 3] findITerm CLK] getNet]} {
      incr links_before
    }
  }

  set mode [expr {[info exists ::scan_reorder_mode] ? $::scan_reorder_mode : "leaves"}]
  if {$mode eq "given"} {
    set order [given_order $chain $flops]
  } else {
    set order [leaf_order $block $chain $leaves $entry_place]
  }
  dict set ::scan_orders $chain [lmap flop $order {lindex $flop 0}]
  if {[llength $order] != [llength $flops]} {
    error "scan reorder: chain $chain lost flops"
  }

  # stitch anew: the entry net, then each flop's QN, and the last QN to the end
  set previous $entry
  foreach flop $order {
    set si [[lindex $flop 3] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[[lindex $flop 3] findITerm QN] getNet]
  }
  if {$end_kind eq "end"} {
    set end_input [$end findITerm A]
    $end_input disconnect
    $end_input connect $previous
  } else {
    $end disconnect
    $end connect $previous
  }

  # buffers and inverters that carried the old links and drive nothing now
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach buffer [lsort -unique $via_buffers] {
      set out [[$buffer findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
        lappend kept $buffer
        continue
      }
      odb::dbInst_destroy $buffer
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set changed 1
    }
    set via_buffers $kept
  }

  set links_after 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[[[lindex $order $i 3] findITerm CLK] getNet] ne [[[lindex $order $i-1 3] findITerm CLK] getNet]} {
      incr links_after
    }
  }
  puts [format "scan reorder: chain %d, %d flops on %d leaves, links between leaves %d -> %d, %d buffers removed" \
    $chain [llength $order] [dict size $leaves] $links_before $links_after $removed]
}

# the tree stage counts, for every scan input, whether the flop that drives
# it through buffers and inverters hangs on another leaf; walking back from
# each input holds where repair has shared a link's buffers with other loads
proc leaf_links {block} {
  set links 0
  set inputs 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    incr inputs
    if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]] &&
        [[$driver findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr links
    }
  }
  return [list $inputs $links]
}

set block [ord::get_db_block]
if {[info exists ::scan_reorder_mode] && $::scan_reorder_mode eq "count"} {
  lassign [leaf_links $block] inputs links
  puts "scan reorder: $inputs scan inputs, links between leaves $links"
} else {
  dict for {clock chains} $scan_chains {
    foreach chain $chains {
      reorder_chain $block $chain
    }
  }
}
