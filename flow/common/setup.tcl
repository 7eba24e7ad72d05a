set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

foreach path $tech_lef {
  read_lef $path
}
foreach path $::env(EXTRA_LEF) {
  read_lef $path
}
foreach path $tech_liberty_ss {
  read_liberty $path
}
foreach path $::env(EXTRA_LIBERTY) {
  read_liberty $path
}

proc load_stage {stage} {
  global build level
  if {$stage eq "netlist"} {
    read_verilog $build/synth/netlist.v
    link_design $level
  } else {
    read_db $build/$stage.odb
  }
  set ::loaded_stage $stage
  read_sdc $::env(SDC)
  source $::env(LAYER_RC)
  set_dont_use $::tech_dont_use
  if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
  }
}

proc save_stage {stage} {
  global build
  write_def $build/$stage.def
  write_db $build/$stage.odb
}
# DFFHQN and its scan twin have the same D, CLK and QN
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive]} {
    return SDFHx${drive}_ASAP7_75t_L
  }
  return ""
}
