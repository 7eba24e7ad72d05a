source $::env(TECH_DIR)/tech.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]

# ports that the reference lacks come off this copy only
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

set physical [list $tech_tap {*}$tech_fillers]
write_verilog -remove_cells $physical $::env(NETLIST)
