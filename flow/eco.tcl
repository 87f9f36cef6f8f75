source [file join [file dirname [info script]] settings.tcl]
set_thread_count 8

# CORNERS
define_corners slow fast
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results_dir/8_route.odb
set ::clock_tree_built 1

# EXTRACTED WIRES
# The kit has one set of extraction rules, which sign-off uses at both corners. The wires are extracted before the
# constraints are read, since the port budgets count from the register nearest the extracted mean clock arrival.
extract_for_timing $extraction_rules
set_mode flow
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# SCAN SHIFT
# The flow's mode leaves out hold from the reset ports, which enter two-flop synchronizers in functional
# operation. Scan shift bypasses the synchronizers, so the tester's reset has a hold check at their first stage,
# and sign-off times it there. Shift is loaded as a second mode, at both corners, so that hold repair sees it.
set_mode shift
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty $slow_lib_files
define_scene shift_fast -mode shift -liberty [lmap lib $slow_lib_files { string map {_SS_ _FF_} $lib }]
set_mode flow

# A scene defined after an extraction has no parasitics. The shift scenes timed every wire as zero, and hold repair
# padded 824 ends that missed by up to 40 ps only there (run 041), so the wires are extracted again for all scenes.
extract_for_timing $extraction_rules

# TIMING BEFORE
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set summary [open $reports_dir/eco_summary.rpt w]
foreach scene {slow fast shift_slow shift_fast} {
  puts $summary [format "before: %-10s setup %8.1f ps, hold %6.1f ps" $scene [sta::worst_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
}

# PORT BUFFERS
# Setup repair removes buffers, and at 900 MHz it took the buffer of one input port and joined the port to two
# gates (agu_addr[37], run 048). Every switching input must reach one buffer or inverter alone, so a buffer goes back
# wherever repair left an input without one. Ports that the reset bypass or case analysis holds are left alone.
proc bare_inputs {} {
  set bare {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} continue
    if {[$term getName] in {scan_en test_mode}} continue
    set loads [[$term getNet] getITerms]
    set held 0
    foreach load $loads {
      if {[[$load getInst] isDoNotTouch]} { set held 1 }
    }
    if {$held} continue
    if {[llength $loads] == 1} {
      set master [[[[lindex $loads 0] getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} continue
    }
    lappend bare $term
  }
  return $bare
}

# REPAIR
# A round opens only on a setup slack or a hold slack under its margin, in either mode. Cells that the repair adds or
# resizes are placed beside their old sites, and only the nets that they touch are routed again. The kit update's
# added wire capacitance took 42 ps from the re-steer paths across the die (run 038), so the frozen design keeps
# that much setup slack where repair can reach it.
set setup_margin 45
# Hold at FF fell from the routing stage's 20 ps to 4.6 ps in detailed routing, and a round at 5 ps left 6.7 ps.
# A round at 12 ps added 920 buffers, mostly on scan paths between gated branches, and no setup was lost (run 044).
set hold_margin 12
if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_design
  set port_buffers 0
  foreach term [bare_inputs] {
    insert_buffer -buffer_cell $buffer_cell -net [[$term getNet] getName] -buffer_name port_buffer_$port_buffers \
      -net_name port_buffer_net_$port_buffers
    incr port_buffers
  }
  puts $summary "input ports given their buffer back: $port_buffers"
  detailed_placement
  check_placement -verbose -report_file_name $reports_dir/eco_check_placement.rpt
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
  puts $summary "router markers after the round: [finish_routing]"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  write_db $results_dir/9_eco.odb
  extract_for_timing $extraction_rules
  foreach scene {slow fast shift_slow shift_fast} {
    puts $summary [format "after:  %-10s setup %8.1f ps, hold %6.1f ps" $scene [sta::worst_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene]]
  }
} else {
  puts $summary "no round: setup and hold meet their margins"
  file copy -force $results_dir/8_route.odb $results_dir/9_eco.odb
}
close $summary
