# the session's preamble sets coupling_task and the coupling_* variables
# that the task reads

if {$coupling_task eq "extract"} {
  foreach path $coupling_lef {
    read_lef $path
  }
  read_def $coupling_def

  # via resistances in ohms, as the sign-off extraction sets them
  foreach {layer ohms} $coupling_vias {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  if {$coupling_threshold eq ""} {
    extract_parasitics -ext_model_file $coupling_rules
  } else {
    extract_parasitics -ext_model_file $coupling_rules -coupling_threshold $coupling_threshold
  }
  write_spef $coupling_spef
  puts "coupling: extracted $coupling_def"
  return
}

foreach path $coupling_liberty {
  read_liberty $path
}
read_verilog $coupling_netlist
link_design $coupling_top
read_spef $coupling_spef
set ::clock_tree_built 1
read_sdc $coupling_sdc
set_propagated_clock [all_clocks]

set figures [open $coupling_out w]
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "coupling: unreadable parasitic annotation report:\n$annotation"
}
puts $figures "unannotated [expr {$unannotated + $partial}]"

# the nets named in the net file, and the worst path of each endpoint
# through any of them
set names {}
set handle [open $coupling_nets]
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    lappend names $line
  }
}
close $handle
set nets [get_nets $names]
if {[llength $nets] != [llength $names]} {
  error "coupling: [llength $names] nets named, [llength $nets] found"
}
foreach side {max min} {
  puts $figures "worst $side [format %.2f [worst_slack -$side]]"
  set paths [find_timing_paths -path_delay $side -through $nets -group_path_count $coupling_paths -endpoint_path_count 1]
  foreach path $paths {
    puts $figures [format "path %s %.2f %s %s" $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $figures "done 1"
close $figures
