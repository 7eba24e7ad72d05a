source $::env(FLOW_DIR)/common/setup.tcl
load_stage floorplan
source $flow_dir/filter_bank/config.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's
# supply pins, where the top's M7 straps land
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram supply pins are M4 bars across the macro; the core's M5 straps pass
# over them and this grid drops the vias
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo {2 2 2 2} -orient {R0 MY MX R180}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# the top's strip: a routing obstruction on M6 along the north edge, over
# the straps already built
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$die xMin] [expr {[$die yMax] - round($top_strip * $dbu)}] [$die xMax] [$die yMax]

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/pdn.$net.rpt
}

save_stage pdn
