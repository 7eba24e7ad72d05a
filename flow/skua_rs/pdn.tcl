source $::env(FLOW_DIR)/common/setup.tcl
load_stage floorplan

# M8 and M9 carry power only; the platform gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M5/M6 straps where the top has rows, M7 straps across the whole
# die down onto the partitions' M6 pins, and an M8/M9 mesh at the M7 pitch
# that carries the supply pins. pdngen's own via arrays between M6 and M7,
# and between M8 and M9, break the kit's cut spacing, hence the cut pitches.
# The M5 straps are set so that one pair runs down the middle of the gap in
# front of the register files' pins, whose short rows would otherwise reach
# the grid only at their ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap_west [[[$block findInst u_bank2] getBBox] xMax]
set gap_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set gap_east [[$inst getBBox] xMin]
  }
}
set core_west [[$block getCoreArea] xMin]
set m5_offset [expr {fmod(($gap_west + $gap_east) / 2.0 / $dbu - 0.156 - $core_west / double($dbu), 5.4)}]

# an ECO's columns move the partitions east by a column's width, and the
# M7 to M9 straps move with them, so that they cross the vertical channel as
# in the frozen layout
set strap_shift 0.0
if {[info exists ::env(CHAIN_COLUMNS)] && $::env(CHAIN_COLUMNS) ne ""} {
  set strap_shift $::env(CHAIN_COLUMNS)
}

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset [expr {fmod(1.0 + $strap_shift, 10.8)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset [expr {fmod(2.0 + $strap_shift, 10.8)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset [expr {fmod(2.0 + $strap_shift, 10.8)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins take vias from the M7 straps
define_pdn_grid -name partition -macro -cells filter_bank -halo {0 0 0 0} -orient {R0 MY MX R180}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# register files: M4 supply bars, crossed by M5 straps of their own. The
# stack draws its current in a column that only one core M7 pair crosses, so
# it gets M7 straps of its own down to the M8 straps.
define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5} -orient {R0 MY MX R180}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid regfile -layers {M7 M8}

# the partitions leave M6 to the top's signals in their strips, so the top's
# own M6 straps stop at the partitions: an M6 obstruction over each
# partition while the grid is built
set partition_obstructions {}
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "filter_bank"} {
    set box [$inst getBBox]
    lappend partition_obstructions [odb::dbObstruction_create $block $m6 \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach obstruction $partition_obstructions {
  odb::dbObstruction_destroy $obstruction
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/pdn.$net.rpt
}

save_stage pdn
