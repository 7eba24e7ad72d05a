# repair on the routed design: setup, hold and limits on the extracted
# routes, each round routed again; late long nets keep their layers, and no
# cell is sized down, as in the flow's repairs from the tree on
proc repair_routed {setup_margin {hold_margin 0}} {
  repair_routed_timing -extract_args "-ext_model_file $::tech_platform/rcx_patterns.rules" \
    -setup_margin $setup_margin -hold_margin $hold_margin -skip_layers \
    -repair_args {-skip_size_down} -hold_args {-skip_size_down}
}
