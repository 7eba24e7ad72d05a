# chains are cut from the placed scan flops of each clock domain: the domain
# is split into as many columns as it has chains, and each chain runs away
# from the scan ports' edge in the west half of its column and back in the
# east half, so both ends lie near the ports
source $flow_dir/common/scan_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_root {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 16} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set net "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
    incr seen
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list [$inst getName] $x $y $inst]
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set stitched {}
# a synchronizer's first stage takes its second stage's place, so the pair
# never falls into two chains
proc pair_places {flops} {
  set places {}
  foreach flop $flops {
    dict set places [lindex $flop 0] [lrange $flop 1 2]
  }
  set result {}
  foreach flop $flops {
    if {[regexp {^(.*)stage1(.*)$} [lindex $flop 0] -> head tail]
        && [dict exists $places "${head}stage2${tail}"]} {
      lassign [dict get $places "${head}stage2${tail}"] x y
      set flop [list [lindex $flop 0] $x $y [lindex $flop 3]]
    }
    lappend result $flop
  }
  return $result
}

proc split_pair {first second} {
  foreach {one two} [list $first $second $second $first] {
    if {[regexp {^(.*)stage1(.*)$} [lindex $one 0] -> head tail]
        && [lindex $two 0] eq "${head}stage2${tail}"} {
      return 1
    }
  }
  return 0
}

dict for {clock chains} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "scan stitch: no scan flop in $clock"
  }
  set flops [lsort -real -index 1 [pair_places [dict get $domains $clock]]]
  set count [llength $chains]
  set total [llength $flops]
  set first 0
  for {set k 0} {$k < $count} {incr k} {
    set last [expr {($k + 1) * $total / $count - 1}]
    if {$last + 1 < $total && [split_pair [lindex $flops $last] [lindex $flops $last+1]]} {
      incr last
    }
    set chain [lindex $chains $k]
    set port_y [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]
    set order [keep_synchronizers_paired [chain_order [lrange $flops $first $last] [expr {$port_y > $die_middle}]]]
    set first [expr {$last + 1}]

    # a chain that runs on through hardened blocks keeps them as the RTL joins
    # them: the port drives the first block's scan input and each block the
    # next one's, so every block's scan inputs stay as synthesized; the top's
    # own flops follow the last block's scan output
    set previous [port_net $block "scan_in\[$chain\]"]
    if {[dict exists $scan_blocks $clock]} {
      set blocks [dict get $scan_blocks $clock]
      set entry [[$block findInst [lindex $blocks 0]] findITerm "scan_in\[$k\]"]
      if {[$entry getNet] eq "NULL"} {
        error "scan stitch: [lindex $blocks 0]/scan_in\[$k\] is not connected"
      }
      set exit [[$block findInst [lindex $blocks end]] findITerm "scan_out\[$k\]"]
      set previous [$exit getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[lindex $blocks end]_scan_out_$k"]
        $exit connect $previous
      }
    }
    foreach flop $order {
      set inst [lindex $flop 3]
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    # the RTL ties the scan outputs low; the chain's last flop drives the
    # port through a buffer instead, and a tie left without loads goes
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    set net [odb::dbNet_create $block "scan_out_$chain"]
    $out connect $net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net

    # where repair rebuilt the logic at a chain's last flop, it moved loads
    # behind this buffer and fed the port round it, which the reorder cannot
    # follow; SCAN_OUT_FIXED keeps repair off the port net
    if {[info exists ::env(SCAN_OUT_FIXED)] && $::env(SCAN_OUT_FIXED) ne ""} {
      $net setDoNotTouch 1
    }
    set port [$out getBBox]
    $buffer setLocation [expr {min(max([$port xMin], [$core xMin]), [$core xMax])}] \
      [expr {min(max([$port yMin], [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED
    set through ""
    if {[dict exists $scan_blocks $clock]} {
      set through " and [join [dict get $scan_blocks $clock] {, }]"
    }
    lappend stitched [format "chain %d %s %d flops%s" $chain $clock [llength $order] $through]
  }
}
foreach line $stitched {
  puts "scan stitch: $line"
}
