source $::env(TECH_DIR)/tech.tcl
foreach path [concat $tech_lef $::env(EXTRA_LEF)] {
  read_lef $path
}
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_def $::env(BUILD_DIR)/$stage.def
save_image -resolution 0.1 $::env(BUILD_DIR)/$stage.png
