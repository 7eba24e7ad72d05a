source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/skua_rs/config.tcl
load_stage netlist

set block [ord::get_db_block]
set db [ord::get_db]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the top's own cells with scan flops and its register files; the partitions
# count only as footprints taken off the core
set area 0.0
set banks {}
set regfiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] \
    $partition_master {
      dict set banks [$inst getName] $inst
      continue
    } \
    $regfile_master {
      lappend regfiles $inst
    }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[dict size $banks] != 4 || [llength $regfiles] != 4} {
  error "floorplan: expected 4 partitions and 4 register files"
}
set partition [$db findMaster $partition_master]
set bank_width [microns [$partition getWidth]]
set bank_height [microns [$partition getHeight]]

# 2 x 2 partitions with the ring channel between the rows and the vertical
# channel between the columns; the strips north and south of the array take
# the rest of the area the utilization asks for
set site_width 0.054
set row_height 0.27
set sites [expr {int(floor((2 * $bank_width + $channel_width) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set channel [expr {$core_width - 2 * $bank_width}]
set free [expr {$area / $target_utilization}]
set strips [expr {($free + 4 * $bank_width * $bank_height) / $core_width - 2 * $bank_height - $channel}]
set south_rows [expr {max(2, int(ceil((1 - $north_share) * $strips / $row_height)))}]
set north_rows [expr {max(2, int(ceil($north_share * $strips / $row_height)))}]
# an ECO keeps the frozen top's outline, so its strips take the rows they
# have there whatever its own area asks for
if {[info exists ::env(STRIP_ROWS)] && $::env(STRIP_ROWS) ne ""} {
  lassign $::env(STRIP_ROWS) south_rows north_rows
}
# an ECO may widen the core by a column at the west and east edges, beside
# the ring ports, for the ring buses' copy chains
set column 0.0
if {[info exists ::env(CHAIN_COLUMNS)] && $::env(CHAIN_COLUMNS) ne ""} {
  set column $::env(CHAIN_COLUMNS)
  set core_width [expr {$core_width + 2 * $column}]
}
set array_rows [expr {int(floor((2 * $bank_height + $channel_width) / $row_height))}]
set rows [expr {$south_rows + $array_rows + $north_rows}]
set core_height [expr {$rows * $row_height}]
set ring_channel [expr {$array_rows * $row_height - 2 * $bank_height}]
puts [format "floorplan: own cells and macros %.1f um2, core %.3f x %.3f um, channels %.3f and %.3f um, strips %d and %d rows, columns %.3f um" \
  $area $core_width $core_height $channel $ring_channel $south_rows $north_rows $column]
if {$channel > $channel_width || $ring_channel > $channel_width} {
  error "floorplan: a channel is wider than $channel_width um"
}

set core_x0 $margin_side
set core_y0 $margin_south
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $tech_site \
  -die_area [list 0 0 [expr {$core_x1 + $margin_side}] [expr {$core_y1 + $margin_north}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tech_platform/openRoad/make_tracks.tcl

# every partition's pin edge faces the ring channel and its clock pin lies at
# the inner corner
set y_south [expr {$core_y0 + $south_rows * $row_height}]
set ring_channel_bottom [expr {$y_south + $bank_height}]
set ring_channel_top [expr {$ring_channel_bottom + $ring_channel}]
set array_x0 [expr {$core_x0 + $column}]
set x_east [expr {$array_x0 + $bank_width + $channel}]
foreach {name x y orient} [list \
  u_bank0 $array_x0 $y_south R0 \
  u_bank1 $x_east $y_south MY \
  u_bank2 $array_x0 $ring_channel_top MX \
  u_bank3 $x_east $ring_channel_top R180] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [dict get $banks $name] setPlacementStatus FIRM
}

# each partition moves by less than a pitch towards the channels, so that
# its M5 pins on the north edge and its M4 pins on the east edge lie on the
# top's tracks in every orientation; the channels only narrow
proc track_shift {inst layer_name axis toward_higher} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set bbox [$iterm getBBox]
        if {$axis eq "x"} {
          set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        } else {
          set centre [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        }
        set offset [expr {($centre - $origin) % $step}]
        if {$offset == 0} {
          return 0
        }
        return [expr {$toward_higher ? $step - $offset : -$offset}]
      }
    }
  }
  error "floorplan: [$inst getName] has no signal pin on $layer_name"
}

foreach {name east_side north_side} {u_bank0 0 0 u_bank1 1 0 u_bank2 0 1 u_bank3 1 1} {
  set inst [dict get $banks $name]
  set dx [track_shift $inst M5 x [expr {!$east_side}]]
  set dy [track_shift $inst M4 y [expr {!$north_side}]]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s moved %d, %d nm onto the top's tracks" $name $dx $dy]
}
set dbu [$block getDbUnitsPerMicron]
set ring_channel_bottom [expr {max([[[dict get $banks u_bank0] getBBox] yMax], [[[dict get $banks u_bank1] getBBox] yMax]) / double($dbu)}]
set ring_channel_top [expr {min([[[dict get $banks u_bank2] getBBox] yMin], [[[dict get $banks u_bank3] getBBox] yMin]) / double($dbu)}]
set x_east [expr {min([[[dict get $banks u_bank1] getBBox] xMin], [[[dict get $banks u_bank3] getBBox] xMin]) / double($dbu)}]

# register files stacked at the north end of the vertical channel against
# the north-east partition, pins facing west. Their M4 pins can only be
# reached from the gap in front of them, so global placement keeps out of
# the gap; its rows stay for the clock and hold buffers that the pins need.
set regfile_width [microns [[[lindex $regfiles 0] getMaster] getWidth]]
set regfile_height [microns [[[lindex $regfiles 0] getMaster] getHeight]]
set regfile_x [expr {$x_east - $regfile_width}]
set regfile_y [expr {$ring_channel_top + $bank_height - $regfile_height}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles] {
  place_macro -macro_name [$inst getName] -location [list $regfile_x $regfile_y] -orientation R0
  $inst setPlacementStatus FIRM
  set regfile_bottom $regfile_y
  set regfile_y [expr {$regfile_y - $regfile_height - 2 * $macro_halo}]
}
create_blockage -region [list [expr {$x_east - $channel}] $regfile_bottom $regfile_x \
  [expr {$ring_channel_top + $bank_height}]] -soft

# The vertical channel where the south partitions' east-edge pins end holds
# the local result buffers and the agent queue's staging entries, and the
# router found no room there for the wires that turn up the channel from the
# pins (runs/018). Global placement keeps its density down; the cap goes
# before detailed placement.
if {$column > 0} {
  set pin_end_density $chain_pin_end_density
}
create_blockage -region [list [expr {$x_east - $channel}] [expr {$ring_channel_bottom - $pin_span_end - $pin_end_reach}] \
  $x_east [expr {$ring_channel_bottom - $pin_span_end + $pin_end_reach}]] -max_density $pin_end_density

tapcell -tapcell_master $tech_tap -endcap_master $tech_tap -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: ring ports on the west and east edges around the ring channel, agent
# ports on the north edge and the register port, scan and static ports on the
# south, both over the vertical channel
set centre [expr {$array_x0 + $bank_width + $channel / 2.0}]
set low [expr {$ring_channel_bottom - $ring_pin_reach}]
set high [expr {$ring_channel_top + $ring_pin_reach}]
set_io_pin_constraint -pin_names [get_ports {ring_cw_in_* ring_ccw_out_*}] -region left:$low-$high
set_io_pin_constraint -pin_names [get_ports {ring_ccw_in_* ring_cw_out_*}] -region right:$low-$high
set_io_pin_constraint -pin_names [get_ports {agent_* clk_agent rst_agent_n}] \
  -region top:[expr {$centre - $agent_pin_reach}]-[expr {$centre + $agent_pin_reach}]
set_io_pin_constraint -pin_names [get_ports {reg_* scan_* ring_stop_id* clk_reg rst_reg_n}] \
  -region bottom:[expr {$centre - $south_pin_reach}]-[expr {$centre + $south_pin_reach}]

# the ring clock enters on M7 at the south-west corner, between the M7 straps,
# with the ring reset beside it
place_pin -pin_name clk_ring -layer M7 -location [list [expr {$core_x0 + 6.48}] 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports rst_ring_n] -region bottom:$core_x0-[expr {$core_x0 + $south_pin_reach}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance $pin_spacing -min_distance_in_tracks
if {[info exists ::env(KEEP_PINS_LEF)] && $::env(KEEP_PINS_LEF) ne ""} {
  source $flow_dir/common/keep_pins.tcl
  # with columns, the kept pins of the north and south edges move east by a
  # column's width, and those of the east edge by both
  if {$column > 0} {
    set shift [expr {round($column * $dbu)}]
    set die_east [[$block getDieArea] xMax]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      set bpin [lindex [$bterm getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      if {[$box xMin] == 0} {
        continue
      }
      set dx [expr {[$box xMax] == $die_east - 2 * $shift ? 2 * $shift : $shift}]
      set layer [$box getTechLayer]
      set corners [list [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$corners
      $bpin setPlacementStatus PLACED
    }
  }
}

source $flow_dir/common/scan_swap.tcl

# placement regions: each side of the ring channel holds its two banks' cw
# and ccw result buffers, the injection points that take them and the bus
# ends there, so that only the buses run the length of the channel. The
# placer keeps a region's cells in it and every other cell out, so a region
# also takes each gate whose inputs come from its own cells, its banks, or
# nets broadcast to many cells (controls such as the fill enables).
set drivers {}
set fanout {}
foreach net [$block getNets] {
  dict set fanout [$net getName] [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [$net getName] [[$iterm getInst] getName]
    }
  }
}

proc region {name prefixes anchors side start low high {density ""} {cone 0}} {
  global drivers fanout broadcast_fanout region_density
  if {$density eq ""} {
    set density $region_density
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  set free {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    set taken 0
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        dict set members [$inst getName] $inst
        set taken 1
        break
      }
    }
    if {!$taken && ![$inst isFixed] && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend free $inst
    }
  }
  foreach anchor $anchors {
    dict set members $anchor [$block findInst $anchor]
  }
  set grown 1
  while {$grown} {
    set grown 0
    set rest {}
    foreach inst $free {
      set inside 1
      set fed 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [[$iterm getNet] getName]
        if {[dict exists $drivers $net] && [dict exists $members [dict get $drivers $net]]} {
          set fed 1
        } elseif {[dict get $fanout $net] < $broadcast_fanout} {
          set inside 0
          break
        }
      }
      # a cone region takes every gate fed by one of its cells, so that the
      # logic between its registers stays with them, but no cell that another
      # region took
      if {$cone && !($inside && $fed)} {
        if {[$inst getGroup] ne "NULL"} {
          lappend rest $inst
          continue
        }
        set inside 1
        set fed 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [[$iterm getNet] getName]
            if {[dict exists $drivers $net] && [dict exists $members [dict get $drivers $net]]} {
              set fed 1
            }
          }
        }
      }
      if {$inside && $fed} {
        dict set members [$inst getName] $inst
        set grown 1
      } else {
        lappend rest $inst
      }
    }
    set free $rest
  }
  foreach anchor $anchors {
    dict unset members $anchor
  }

  set area 0.0
  dict for {inst_name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
  }

  # the region runs along its channel from the start for as far as its cells
  # need at the region density
  set length [expr {$area / $density / ($high - $low)}]
  switch $side {
    west {set box [list $start $low [expr {$start + $length}] $high]}
    east {set box [list [expr {$start - $length}] $low $start $high]}
    south {set box [list $low [expr {$start - $length}] $high $start]}
    north {set box [list $low $start $high [expr {$start + $length}]]}
    column {set box [list $low [expr {$start - $length / 2}] $high [expr {$start + $length / 2}]]}
  }
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  dict for {inst_name inst} $members {
    $group addInst $inst
  }
  puts [format "floorplan: region %s holds %d cells, %.1f um2 in %.1f um2" $name [dict size $members] $area \
    [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu) ** 2}]]
  return [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
}

# with an ECO's copy chains, each side also holds the registers that its
# ingress bus's copy decision and the chains' updates come from
set west_more {}
set east_more {}
set side_density $region_density
if {$column > 0} {
  set side_density $chain_side_density
  foreach part {bounce_marks first_here arriving_listed written pushed popped promoted tail_here after_this} {
    lappend west_more u_cw_bus.$part
    lappend east_more u_ccw_bus.$part
  }
}
region west_side [concat {g_results[0].u_cw_buffer. g_results[0].u_ccw_buffer. g_results[2].u_cw_buffer.
  g_results[2].u_ccw_buffer. u_cw_bus.u_near. u_ccw_bus.u_far. u_cw_bus.slot_ u_ccw_bus.out_} $west_more] \
  {u_bank0 u_bank2} west $array_x0 $ring_channel_bottom $ring_channel_top $side_density
region east_side [concat {g_results[1].u_cw_buffer. g_results[1].u_ccw_buffer. g_results[3].u_cw_buffer.
  g_results[3].u_ccw_buffer. u_cw_bus.u_far. u_ccw_bus.u_near. u_ccw_bus.slot_ u_cw_bus.out_} $east_more] \
  {u_bank1 u_bank3} east [expr {$core_x1 - $column}] $ring_channel_bottom $ring_channel_top $side_density

# in columns, an ECO's copy chains of each ring bus stand beside its
# ingress port, centred on the ring channel
if {$column > 0} {
  set ring_middle [expr {($ring_channel_bottom + $ring_channel_top) / 2}]
  foreach name {west_chains east_chains} bus {u_cw_bus u_ccw_bus} low [list $core_x0 [expr {$core_x1 - $column}]] \
    high [list $array_x0 $core_x1] {
    set prefixes {}
    foreach part {g_position held\[ head\[ tail\[ matched\[ position\[} {
      lappend prefixes $bus.$part
    }
    # global placement keeps other cells out of the rest of the column, far
    # from the channels that they serve (the injection control went there)
    lassign [region $name $prefixes {} column $ring_middle $low $high $chain_density 1] x0 y0 x1 y1
    create_blockage -region [list $x0 $core_y0 $x1 $y0] -soft
    create_blockage -region [list $x0 $y1 $x1 $core_y1] -soft
  }
}

save_stage floorplan
