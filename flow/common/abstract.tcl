source $::env(FLOW_DIR)/common/setup.tcl
read_db $build/place.odb
source $::env(LAYER_RC)

# the timing view comes from the SDC without driving cells, in a session with
# the slow corner alone
read_sdc $::env(VIEW_SDC)
estimate_parasitics -placement

file mkdir $build/abstract
write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
write_timing_model -library_name ${level}_ss $build/abstract/$level.lib
