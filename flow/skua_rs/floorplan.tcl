source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/skua_rs/config.tcl
load_stage netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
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
set south_rows [expr {int(ceil((1 - $north_share) * $strips / $row_height))}]
set north_rows [expr {int(ceil($north_share * $strips / $row_height))}]
set array_rows [expr {int(floor((2 * $bank_height + $channel_width) / $row_height))}]
set rows [expr {$south_rows + $array_rows + $north_rows}]
set core_height [expr {$rows * $row_height}]
set ring_channel [expr {$array_rows * $row_height - 2 * $bank_height}]
puts [format "floorplan: own cells and macros %.1f um2, core %.3f x %.3f um, channels %.3f and %.3f um, strips %d and %d rows" \
  $area $core_width $core_height $channel $ring_channel $south_rows $north_rows]
if {$channel > $channel_width || $ring_channel > $channel_width} {
  error "floorplan: a channel is wider than $channel_width um"
}

set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set die_box [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
initialize_floorplan -site $tech_site -die_area $die_box -core_area $core_box
source $tech_platform/openRoad/make_tracks.tcl

set x0 $core_margin
set y0 [expr {$core_margin + $south_rows * $row_height}]
set ring_channel_bottom [expr {$y0 + $bank_height}]
set ring_channel_top [expr {$ring_channel_bottom + $ring_channel}]
set x_east [expr {$x0 + $bank_width + $channel}]

# every partition's pin edge faces the ring channel and its clock pin lies at
# the inner corner
foreach {name x y orient} [list \
  u_bank0 $x0 $y0 R0 \
  u_bank1 $x_east $y0 MY \
  u_bank2 $x0 $ring_channel_top MX \
  u_bank3 $x_east $ring_channel_top R180] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [dict get $banks $name] setPlacementStatus FIRM
}

# register files stacked at the north end of the vertical channel, against
# the north-east partition, with their pin edge facing the open side
set regfile_width [microns [[[lindex $regfiles 0] getMaster] getWidth]]
set regfile_height [microns [[[lindex $regfiles 0] getMaster] getHeight]]
set regfile_x [expr {$x_east - $regfile_width}]
set regfile_y [expr {$ring_channel_top + $bank_height - $regfile_height}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles] {
  place_macro -macro_name [$inst getName] -location [list $regfile_x $regfile_y] -orientation R0
  $inst setPlacementStatus FIRM
  set regfile_y [expr {$regfile_y - $regfile_height - $macro_halo}]
}

tapcell -tapcell_master $tech_tap -endcap_master $tech_tap -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: ring ports at the channel on the west and east edges, agent ports on
# the north edge and the register port, scan and static ports on the south;
# the ring clock enters at the south-west corner
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set middle [expr {$die_width / 2.0}]
set low [expr {$ring_channel_bottom + $ring_pin_margin}]
set high [expr {$ring_channel_top - $ring_pin_margin}]
set_io_pin_constraint -pin_names [get_ports {ring_cw_in_* ring_ccw_out_*}] -region left:$low-$high
set_io_pin_constraint -pin_names [get_ports {ring_ccw_in_* ring_cw_out_*}] -region right:$low-$high
set_io_pin_constraint -pin_names [get_ports {agent_* clk_agent}] \
  -region top:[expr {$middle - 60}]-[expr {$middle + 60}]
set_io_pin_constraint -pin_names [get_ports {reg_* scan_* ring_stop_id* clk_reg rst_*}] \
  -region bottom:[expr {$middle - 60}]-[expr {$middle + 60}]
place_pin -pin_name clk_ring -layer M5 -location [list [expr {$x0 + 4.0}] 0] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

source $flow_dir/common/scan_swap.tcl

save_stage floorplan
