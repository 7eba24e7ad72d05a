source $::env(TECH_DIR)/tech.tcl
foreach path [concat $tech_lef $::env(EXTRA_LEF)] {
  read_lef $path
}
read_def $::env(BUILD_DIR)/place.def
save_image -resolution 0.1 $::env(BUILD_DIR)/place.png
