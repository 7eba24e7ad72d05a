source $::env(TECH_DIR)/tech.tcl
foreach path [concat $tech_lef $::env(EXTRA_LEF)] {
  read_lef $path
}
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_def $::env(BUILD_DIR)/$stage.def

# Only M6 is drawn, and no wires: the partitions' M6 obstruction then shows
# each partition with its strip open, and the grid above M6 no longer covers
# the channels. Cells are drawn only at 0.25 um a pixel or finer, so the top's
# small picture is drawn at that scale and reduced afterwards.
set shown M6
set view {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ne $shown} {
    lappend view -display_option [list Layers/[$layer getName] false]
  }
}
foreach control {Nets/Signal Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan Nets/Power Nets/Ground
  {Instances/Physical/Fill cell}} {
  lappend view -display_option [list $control false]
}

set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
set output $::env(BUILD_DIR)/$stage.png
if {[info exists ::env(PICTURE)]} {
  set output $::env(PICTURE)
}
if {[info exists ::env(LABELS)]} {
  lappend view -display_option {Misc/Instances/Names false}
}
save_image -resolution $resolution {*}$view $output

# the macros' names alone at the scale of the small picture, to be laid over it
if {[info exists ::env(LABELS)]} {
  set names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend names -display_option [list Layers/[$layer getName] false]
    }
  }
  save_image -resolution $::env(LABEL_RESOLUTION) {*}$names -display_option [list Rows/$tech_site false] \
    $::env(LABELS)
}
