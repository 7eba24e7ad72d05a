# The session's preamble sets stage_source, stage_out and either stage_name
# (a database of the flow, loaded the way the flow loads it) or stage_liberty,
# stage_netlist, stage_top, stage_spef and stage_sdc (the routed design with
# its extraction). Writes the worst setup slack of every endpoint at the slow
# corner, with the number of hold buffers on that path, its startpoint and
# the endpoint's cell, and the same paths in full into stage_paths.

if {$stage_source eq "flow"} {
  source $::env(FLOW_DIR)/common/corners.tcl
  load_stage $stage_name [expr {$stage_name ne "place"}]
  # placement is timed with the clock model that the flow uses there
  if {$stage_name eq "place" && [file exists $::env(FLOW_DIR)/common/gate_clocks.tcl]} {
    source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
    if {[info exists gate_clock_advance] || [info exists place_setup_uncertainty]} {
      source $::env(FLOW_DIR)/common/gate_clocks.tcl
    }
    # The tree allowance is part of the placement margin, so the slack is
    # taken at the specification's own uncertainty, the first element.
    if {[info exists place_setup_uncertainty]} {
      dict for {clock parts} $place_setup_uncertainty {
        set_clock_uncertainty -setup [lindex $parts 0] [get_clocks $clock]
      }
    }
  }
  if {$stage_name eq "grt"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set corner [list -corner slow]
} else {
  foreach path $stage_liberty {
    read_liberty $path
  }
  read_verilog $stage_netlist
  link_design $stage_top
  read_spef $stage_spef
  set ::clock_tree_built 1
  read_sdc $stage_sdc
  set_propagated_clock [all_clocks]
  set corner {}
}

# worst path of every endpoint
set worst {}
foreach path [find_timing_paths -path_delay max {*}$corner -group_path_count 100000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    continue
  }
  if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
    set clock [get_property $path endpoint_clock]
    set pin [get_property $path endpoint]
    set cell port
    if {![get_property $pin is_port]} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    set hold_cells 0
    foreach point [get_property $path points] {
      if {[string match hold* [get_full_name [get_property $point pin]]]} {
        incr hold_cells
      }
    }
    dict set worst $endpoint [list $slack [expr {$clock eq "" ? "unclocked" : [get_name $clock]}] \
      [expr {$hold_cells / 2}] [get_full_name [get_property $path startpoint]] $cell]
  }
}

set handle [open $stage_out.new w]
puts $handle "endpoint\tclock\tslack_ps\thold_cells\tstartpoint\tcell"
dict for {endpoint record} $worst {
  lassign $record slack clock hold_cells startpoint cell
  puts $handle [format "%s\t%s\t%.2f\t%d\t%s\t%s" $endpoint $clock $slack $hold_cells $startpoint $cell]
}
close $handle

# the same paths point by point, for the loss by cause
report_checks -path_delay max {*}$corner -group_path_count 100000000 -endpoint_path_count 1 \
  -format full_clock -fields {input_pin} -digits 3 -no_line_splits > $stage_paths.new
file rename -force $stage_paths.new $stage_paths
file rename -force $stage_out.new $stage_out
puts "stage margins: [dict size $worst] endpoints written"
