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

# SLEW AFTER ROUTING
# The router can lead a net far around a crowded channel, past the slew limit that its global route met: a scan
# connection of the base with spare cells ran about 150 um for 42 um and reached 390 ps at SS (run 052). The buffer,
# inverter or scan flip-flop that drives such a net is sized up two steps, and the nets of the sized cells are routed
# again. The scan enable tree is dont_touch, so a buffer of it leaves that state only for its swap.
set slew_misses [sta::max_slew_violation_count]
puts $summary "pins over their slew limit after routing: $slew_misses"
if {$slew_misses} {
  set block [ord::get_db_block]
  set sizes {BUF {2 4 6f 8 12f 16f} INV {1 2 3 4 6 8} SDFH {1 2 3 4} SDFL {1 2 3 4}}
  with_output_to_variable text { report_check_types -max_slew -violators }
  set resized [dict create]
  foreach {-> pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
    if {![llength $driver]} continue
    set inst [$block findInst [get_full_name [$driver instance]]]
    if {![regexp {^(BUF|INV|SDFH|SDFL)x([0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind size vt]} {
      puts $summary "slew: $pin_name is driven by [[$inst getMaster] getName], left as it is"
      continue
    }
    set steps [dict get $sizes $kind]
    set next [lindex $steps [expr {min([llength $steps] - 1, max(0, [lsearch $steps $size]) + 2)}]]
    dict set resized [$inst getName] [list $inst ${kind}x$next$vt]
  }
  remove_fillers
  global_route -start_incremental
  dict for {name change} $resized {
    lassign $change inst master
    puts $summary "slew: $name [[$inst getMaster] getName] -> $master"
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
  }
  detailed_placement
  check_placement -verbose -report_file_name $reports_dir/eco_check_placement.rpt
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
  puts $summary "router markers after sizing: [finish_routing]"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  write_db $results_dir/9_eco.odb
  extract_for_timing $extraction_rules
  puts $summary "pins over their slew limit after sizing: [sta::max_slew_violation_count]"
  foreach scene {slow fast shift_slow shift_fast} {
    puts $summary [format "sized:  %-10s setup %8.1f ps, hold %6.1f ps" $scene [sta::worst_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene]]
  }
}
close $summary
