source [file join [file dirname [info script]] settings.tcl]
set_thread_count 8

# CORNERS
# The typical corner is loaded here only for the clock-pin slew, which sign-off judges there.
define_corners slow typical fast
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
  read_liberty -corner typical [string map {_SS_ _TT_} $lib]
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results_dir/9_eco.odb
set ::clock_tree_built 1

# PIN-EDGE BANDS
# The M5 bands that the routing stage put over the macros' pin edges only guided the router.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} { odb::dbObstruction_destroy $obstruction }
}

# CHECKS
set summary [open $reports_dir/final_summary.rpt w]
global_connect
check_supplies
check_placement -verbose -report_file_name $reports_dir/final_check_placement.rpt
set markers [routing_markers $reports_dir/final_drc.rpt]
set wiring_faults [wiring_faults]
set antennas [check_antennas -report_file $reports_dir/final_antennas.rpt]
puts $summary "router markers $markers, wiring faults $wiring_faults, antenna violations $antennas"
if {$markers || $wiring_faults} {
  close $summary
  error "the routed layout has $markers router markers and $wiring_faults wiring faults"
}

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches. The netlist leaves out
# the filler cells, which have no function.
write_db $results_dir/final.odb
write_def $results_dir/final.def
set filler_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} { lappend filler_masters [$master getName] }
  }
}
write_verilog -remove_cells $filler_masters $results_dir/final.v

# EXTRACTED TIMING
extract_for_timing $extraction_rules
write_spef $results_dir/final.spef

# The port budgets count from the register nearest the mean clock arrival, so the constraints are read only once
# the extracted wires are in. Read before them, they took a register that lay 2 ps off the extracted mean at FF.
read_constraints
set_propagated_clock [all_clocks]

foreach {corner check} {slow max fast min slow min} {
  puts $summary [format "%-5s %s slack %.1f ps" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
    [sta::worst_slack -$check -corner $corner]]
}
report_worst_slack -max > $reports_dir/final_slack.rpt
report_tns >> $reports_dir/final_slack.rpt
report_worst_slack -min >> $reports_dir/final_slack.rpt
report_tns -min >> $reports_dir/final_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {capacitance slew fanout net} -format full_clock_expanded > $reports_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {capacitance slew fanout net} -format full_clock_expanded > $reports_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt

# CLOCKS
# The registers' spread about their mean arrival, and the slowest clock edge at a register at each corner.
report_clock_skew > $reports_dir/final_clocks.rpt
foreach corner {slow typical fast} {
  report_clock_latency -corner $corner >> $reports_dir/final_clocks.rpt
}
set block [ord::get_db_block]
set port_registers [port_registers]
dict for {corner pins} [::clock_arrival::sinks core_clk] {
  set times [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $summary [format "%-7s core_clk registers %d, latency mean %.1f ps, from %.1f to %.1f ps" $corner \
    [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  set port_deviation 0.0
  set port_farthest ""
  dict for {pin time} $pins {
    if {![dict exists $port_registers [[$block findInst [get_full_name [$pin instance]]] getName]]} continue
    if {abs($time - $mean) > $port_deviation} {
      set port_deviation [expr {abs($time - $mean)}]
      set port_farthest [get_full_name [$pin instance]]
    }
  }
  puts $summary [format "%-7s port registers within %.1f ps of that mean (%s)" $corner $port_deviation $port_farthest]
}
foreach corner {slow typical fast} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_slews -corner $corner $pin}
    foreach {-> early late} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
      set worst [expr {max($worst, $late)}]
    }
  }
  puts $summary [format "%-7s largest register clock-pin slew %.1f ps" $corner $worst]
}

close $summary
report_design_area >> $reports_dir/final_summary.rpt
