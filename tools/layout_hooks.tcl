# ==============================================================================
# layout_hooks.tcl    Router steps that OpenROAD's commands do not cover
# ==============================================================================

# The layout stages call these procedures for the steps that use laypnr's own
# commands and options. Another router needs its own file of the same procedures.

# Clock trees, held to a skew bound
proc hook_clock_trees {max_skew buffers root_buffer} {
  clock_tree_synthesis -max_skew $max_skew -buf_list $buffers -root_buf $root_buffer
}

# Parasitics of the routed layout: quick for repair, exact for the views
proc hook_extract {rules exact} {
  if {$exact} {
    extract_parasitics -exact -ext_model_file $rules
  } else {
    extract_parasitics -for_timing -ext_model_file $rules
  }
}

# The routed tree evened out, rerouted and extracted again. Up to four
# rounds are kept, since two left run 16 at 60.8 ps of skew and four at 57.4.
proc hook_routed_clock_repair {max_skew rules} {
  repair_clock_tree -max_skew $max_skew -rounds 4 -more_rounds -extract_args [list -ext_model_file $rules]
}

# Setup and hold repair on extracted parasitics, rerouting what it touches;
# hold is repaired to the margin given
proc hook_routed_timing_repair {rules hold_margin} {
  repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# Router markers and wiring faults of the routed layout, as a list of the
# two counts. The markers are counted in the report that the check writes,
# since the check returns nothing.
proc hook_route_faults {report_file} {
  file delete $report_file
  detailed_route -check_only -output_drc $report_file
  if {![file exists $report_file]} {
    error "the router wrote no marker report $report_file"
  }
  set channel [open $report_file r]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return [list $markers [check_wiring]]
}
