proc lines {path} {
  set handle [open $path]
  set words [split [string trim [read $handle]] "\n"]
  close $handle
  return $words
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set tech $::env(TECH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last so the first cell library sets ps and fF
foreach path [lines $tech/liberty_ss.txt] {
  read_liberty $path
}
foreach path [lines $tech/lef.txt] {
  read_lef $path
}
set_dont_use [lines $tech/dont_use_synth.txt]
source $::env(PLATFORM_DIR)/setRC.tcl

# registers pair by name with the RTL and keep their polarity, so the
# equivalence and register checks can follow every flop
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}

# modules that the floorplan places apart keep their own gates, built in place
# with the whole design's timing
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -removed $out/removed.tsv

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/netlist.v
