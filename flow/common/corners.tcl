set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

foreach path [concat $tech_lef $::env(EXTRA_LEF)] {
  read_lef $path
}

# slow and fast corners in one session; the SRAM's single view serves both
define_corners slow fast
foreach path [concat $tech_liberty_ss $::env(EXTRA_LIBERTY)] {
  read_liberty -corner slow $path
}
set fast_extra $::env(EXTRA_LIBERTY)
if {[info exists ::env(EXTRA_LIBERTY_FAST)] && $::env(EXTRA_LIBERTY_FAST) ne ""} {
  set fast_extra $::env(EXTRA_LIBERTY_FAST)
}
foreach path [concat $tech_liberty_ff $fast_extra] {
  read_liberty -corner fast $path
}

# the budgets of at_mean_arrival follow the tree once it is built
proc load_stage {stage {tree_built 1}} {
  global build
  read_db $build/$stage.odb
  set ::loaded_stage $stage
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  set_wire_estimates
  set_dont_use $::tech_dont_use
  if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
  }
}

# the level's fitted layer table, with signal and clock wires priced at the
# layer mix that each is routed on
proc set_wire_estimates {} {
  source $::env(LAYER_RC)
}

proc save_stage {stage} {
  global build
  write_def $build/$stage.def
  write_db $build/$stage.odb
}

proc report_corners {file stage} {
  set handle [open $file a]
  foreach corner {slow fast} {
    set line [format "%s %s setup %.1f %.1f hold %.1f %.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $handle $line
    puts "timing: $line"
  }
  close $handle
}

proc report_tree {file} {
  set handle [open $file w]
  foreach corner {slow fast} {
    puts $handle "corner $corner"
    with_output_to_variable latency [list report_clock_latency -corner $corner -digits 1]
    with_output_to_variable skew [list report_clock_skew -corner $corner -digits 1]
    puts $handle "$latency\n$skew"
  }
  close $handle
}
