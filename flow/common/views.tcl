set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

foreach path [concat $tech_lef $::env(EXTRA_LEF)] {
  read_lef $path
}

# one corner a session: with several loaded, every view would get the slow
# clock to output
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow ss fast ff typical tt} $corner]
foreach path [set tech_liberty_$libraries] {
  read_liberty $path
}

read_db $build/final/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $tech_platform/setRC.tcl
read_spef $build/final/final.spef

file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
