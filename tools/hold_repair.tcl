# hold repair of the endpoints under the margin alone, for the top's hold
# stage: without -hold_missed_only the repair went on padding ends that met the
# margin, 1,175 buffers for 23 endpoints on the top of run 026
proc repair_hold_missed {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_size_down
}
