# Extraction for the hand-off's standalone SDC, made as sign-off's extraction
# is: the final DEF with the kit's extraction rules, and the via resistances of
# the platform's RC file set on the cut layers, which the technology LEF leaves
# without one. It runs in the open OpenROAD (doc/handoff.rst, Standalone
# constraints), which reads the DEF but not the flow's database. The top's
# hold stage times its eco stage's DEF on the same extraction (EXTRACT_DEF).
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

foreach path [concat $tech_lef $::env(EXTRA_LEF)] {
  read_lef $path
}
if {[info exists ::env(EXTRACT_DEF)]} {
  read_def $::env(EXTRACT_DEF)
} else {
  read_def $::env(BUILD_DIR)/final/final.def
}
set tech [ord::get_db_tech]

set stream [open $tech_platform/setRC.tcl]
set text [read $stream]
close $stream
set vias 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name resistance]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "handoff_extract: no cut layer $name in the technology"
    }
    # the RC file is in kohm, the technology in ohm
    $layer setResistance [expr {$resistance * 1000.0}]
    puts [format "handoff_extract: %s %.1f ohm" $name [expr {$resistance * 1000.0}]]
    incr vias
  }
}
if {$vias == 0} {
  error "handoff_extract: no via resistance in $tech_platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
