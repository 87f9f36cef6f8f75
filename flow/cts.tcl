source [file join [file dirname [info script]] settings.tcl]
set_thread_count 8

# CORNERS
# Setup is repaired at SS and hold at FF in one session. The register files have a typical view only, which
# serves both corners.
define_corners slow fast
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results_dir/6_place.odb
read_constraints

# The platform estimates clock wires at 51 ohm/um, nearly three times M5's, which the tree's upper levels use.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REGISTER-FILE CLOCK PINS
# A register-file clock pin that shares a net with registers would get a tree of its own from the builder, clocked
# well ahead of the registers. Such pins are taken off before the tree and put back on the net after it.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" && [[$term getMTerm] getName] ni {wclk rclk}} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set shared 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} { set shared 1 }
    }
    if {$shared} {
      lappend macro_clock_pins [list $term $net]
      $term disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] register-file clock pins share a net with registers"

# TREE
# Skew is bounded, since the port budgets count from the mean arrival and sign-off holds port registers within 30 ps
# of it. The slew aim at SS keeps the clock pins well under the 60 ps limit at the typical corner.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_R -max_skew 25 -max_slew 55 \
  -apply_ndr root_only

foreach pair $macro_clock_pins {
  lassign $pair term net
  $term connect $net
}
report_cts -out_file $reports_dir/cts_tree.rpt

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
set setup_margin 20 ;# kept for routing and extraction
set hold_margin 15 ;# kept for the extracted wires of the fast corner
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
check_placement -verbose -report_file_name $reports_dir/cts_check_placement.rpt

write_db $results_dir/7_cts.odb

# REPORTS
report_worst_slack -max > $reports_dir/cts_slack.rpt
report_tns >> $reports_dir/cts_slack.rpt
report_worst_slack -min >> $reports_dir/cts_slack.rpt
report_tns -min >> $reports_dir/cts_slack.rpt
report_clock_skew > $reports_dir/cts_skew.rpt
report_clock_skew -hold >> $reports_dir/cts_skew.rpt
report_clock_latency >> $reports_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {capacitance slew fanout net} -format full_clock_expanded > $reports_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {capacitance slew fanout net} -format full_clock_expanded > $reports_dir/cts_hold_paths.rpt
report_design_area > $reports_dir/cts_area.rpt
