source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/filter_bank/config.tcl
load_stage netlist

# outline from the netlist with scan flops, macros included
proc cell_area {inst} {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  return [expr {[$master getWidth] * [$master getHeight]}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set srams {}
foreach inst [$block getInsts] {
  set area [expr {$area + [cell_area $inst] / double($dbu * $dbu)}]
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  error "floorplan: expected 4 $sram_master, found [llength $srams]"
}

set site_width 0.054
set row_height 0.27
set core_area [expr {$area / $target_utilization}]
set sites [expr {int(round(sqrt($core_area / $aspect_ratio) / $site_width))}]
set rows [expr {int(round($core_area / ($sites * $site_width) / $row_height))}]
if {[info exists frozen_core]} {
  puts [format "floorplan: %d sites by %d rows at %.0f%%, held at the frozen %s" $sites $rows \
    [expr {100 * $target_utilization}] $frozen_core]
  lassign $frozen_core sites rows
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um (%d rows of %d sites)" \
  $area $core_width $core_height $rows $sites]

set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set die_box [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
initialize_floorplan -site $tech_site -die_area $die_box -core_area $core_box
source $tech_platform/openRoad/make_tracks.tcl

# srams along the south edge, two pairs with their pin edges facing across a
# channel; the west macro of each pair is mirrored so its pins face east
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set channel [expr {($core_width - 4 * $sram_width) / 2.0}]
set x0 $core_margin
set y0 $core_margin
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set places [list \
  [list $x0 MY] \
  [list [expr {$x0 + $sram_width + $channel}] R0] \
  [list [expr {$x0 + 2 * $sram_width + $channel}] MY] \
  [list [expr {$x0 + 3 * $sram_width + 2 * $channel}] R0]]
foreach inst $srams place $places {
  lassign $place x orient
  place_macro -macro_name [$inst getName] -location [list $x $y0] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $x $y0 $orient"
}
puts [format "floorplan: sram channels %.2f um" $channel]

# taps cut the rows at the macro halo
tapcell -tapcell_master $tech_tap -endcap_master $tech_tap -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ports on the north edge, which faces the ring channel; the clock pin sits at
# the east end, the inner corner when the bank is placed R0 as the south-west bank
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
place_pin -pin_name clk_ring -layer $pin_layer_vertical \
  -location [list [expr {$die_right - $clock_pin_inset}] $die_top] -force_to_die_boundary

# the pins follow the top's data flow: the cw and ccw result pins along the
# north edge over the top's result buffers in the ring channel, and the
# lookup, local result, register and static pins down the east edge, which
# faces the vertical channel with the dispatch and the local result buffers
set inner_groups [list [get_ports {result_local_*}] [get_ports {lookup_*}] [get_ports {csr_* stop_id* rst_n scan_*}]]
set outer_pins [get_ports {result_cw_* result_ccw_*}]

# down the east edge from the pin edge: the local results, then the lookup
# pins next to the dispatch, and last the register port and static pins, each
# on a share of the span that follows its pin count. Left to the pin placer,
# the lookups and stop_id bunched at the south end of the span and took the
# top's vertical channel 20 gcell edges past its tracks there.
set inner_count 0
foreach group $inner_groups {
  incr inner_count [llength $group]
}
set group_top [expr {$die_top - $inner_pin_offset}]
foreach group $inner_groups {
  set group_bottom [expr {$group_top - $inner_pin_span * [llength $group] / double($inner_count)}]
  set_io_pin_constraint -pin_names $group -region right:$group_bottom-$group_top
  puts [format "floorplan: %d pins on the east edge from y %.2f to %.2f" [llength $group] $group_bottom $group_top]
  set group_top $group_bottom
}
set_io_pin_constraint -pin_names $outer_pins \
  -region top:[expr {$core_margin + $pin_edge_margin}]-[expr {$die_right - $clock_pin_inset - $pin_edge_margin}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude left:* -exclude bottom:* -min_distance 2 -min_distance_in_tracks
if {[info exists ::env(KEEP_PINS_LEF)] && $::env(KEEP_PINS_LEF) ne ""} {
  source $flow_dir/common/keep_pins.tcl
}

source $flow_dir/common/scan_swap.tcl

save_stage floorplan
