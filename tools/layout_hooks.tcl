# CLOCK TREE
# The tree builder's own bounds on skew and on the slew at its sinks. Clock gates are not cloned, so that the tree
# keeps the gates as the RTL has them.
proc clock_tree_limits {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew -no_gate_clones]
}

# ROUTING
# The router's finishing pass, which returns the markers that it leaves.
proc finish_routing {} {
  return [finish_route]
}

# The router's check of the whole layout prints its count, so the count is read from its output.
proc routing_markers {report} {
  with_output_to_variable text { detailed_route -check_only -output_drc $report }
  if {![regexp {Number of violations = (\d+)} $text -> markers]} {
    error "the router's check printed no count"
  }
  return $markers
}

proc wiring_faults {} {
  return [check_wiring]
}

# EXTRACTION
# Parasitics from the given rules, annotated straight into the timer.
proc extract_for_timing {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing -ext_model_file $rules
}

# ECO REPAIR
# Repair that keeps the logic as frozen: buffers and Vt change, no pin is swapped and no cone is rebuilt. The cells
# in held keep their size through slew and hold repair, which then buffer, and only swap Vt in setup repair, since
# a cell sized wider outgrows its site and moves (run 040). Hold is padded only where an end misses its margin,
# since the repair otherwise pads ends that only come near it.
proc repair_keeping_logic {setup_margin hold_margin held} {
  set_opt_config -keep_logic 1
  foreach inst $held { $inst setDoNotTouch 1 }
  repair_design -match_cell_footprint
  foreach inst $held { $inst setDoNotTouch 0 }
  repair_timing -setup -setup_margin $setup_margin -sequence {vt_swap buffer}
  foreach inst $held { $inst setDoNotTouch 1 }
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  foreach inst $held { $inst setDoNotTouch 0 }
}
