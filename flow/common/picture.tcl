source $::env(TECH_DIR)/tech.tcl
foreach path [concat $tech_lef $::env(EXTRA_LEF)] {
  read_lef $path
}
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_def $::env(BUILD_DIR)/$stage.def

# pictures for the documents are drawn coarser than the working ones
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
set output $::env(BUILD_DIR)/$stage.png
if {[info exists ::env(PICTURE)]} {
  set output $::env(PICTURE)
}
save_image -resolution $resolution $output
