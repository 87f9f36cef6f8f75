source [file join [file dirname [info script]] settings.tcl]
set_thread_count 8

# CORNERS
define_corners slow fast
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Nothing is routed above M7, since M8 and M9 carry the supply mesh. A route with overflow stops the stage here.
set_routing_layers -signal $signal_layers -clock $clock_layers

# PIN EDGES OF THE MACROS
# A register-file pin is a small M4 square at the macro's edge, between the ends of its M4 supply stripes, and is
# reached by a via straight up to M5. Where other nets run on M5 over the macro next to its pin edge, the router
# moves those vias inward, onto the stripes' ends, and leaves spacing faults (854 in the stride-table channels).
# A 1.5 um band of M5 along each pin edge, short of the pins themselves, is kept free of wires. The bands stay in
# the database until the final views are written.
set pin_band 1.5
set pin_clearance 0.06
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin_xs {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    lappend pin_xs [[$term getBBox] xMin] [[$term getBBox] xMax]
  }
  set box [$inst getBBox]
  set band [expr {round($pin_band * $dbu)}]
  set clearance [expr {round($pin_clearance * $dbu)}]
  if {[tcl::mathfunc::min {*}$pin_xs] - [$box xMin] < [$box xMax] - [tcl::mathfunc::max {*}$pin_xs]} {
    set x0 [expr {[$box xMin] + $clearance}]
    set x1 [expr {[$box xMin] + $band}]
  } else {
    set x0 [expr {[$box xMax] - $band}]
    set x1 [expr {[$box xMax] - $clearance}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# OVER THE STRIDE ROW
# The stride-table macros block M1 to M4, so wires that cross the row above them run on M6, and the macro grid's
# via stacks take some of its tracks. The detailed router left M6 shorts at the row's west end where the global
# route had filled every track there (run 058), so the global route counts a part of M6 over the row as taken.
set stride_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $stride_macro} continue
  set box [$inst getBBox]
  if {![llength $stride_box]} { set stride_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  lassign $stride_box x0 y0 x1 y1
  set stride_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set stride_margin [expr {round(2.0 * $dbu)}]
set stride_m6_adjustment 0.3
lassign $stride_box x0 y0 x1 y1
set_global_routing_region_adjustment [list [expr {($x0 - $stride_margin) / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {($x1 + $stride_margin) / double($dbu)}] [expr {$y1 / double($dbu)}]] -layer M6 -adjustment $stride_m6_adjustment

global_route -verbose -congestion_report_file $reports_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Hold is repaired here with more than the repair stage's margin, so that the stage after routing adds few buffers.
# The hold repair's own estimate reads better than the global route that follows (20 ps against 6.7 ps, run 041).
# Slew is repaired again after hold, since hold buffers sit at their loads and leave the long wire to the driver.
set setup_margin 10 ;# kept for extraction
set hold_margin 20
repair_design
if {$hold_before_setup} { repair_timing -hold -hold_margin $hold_margin }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
check_placement -verbose -report_file_name $reports_dir/route_check_placement.rpt
global_route -verbose -congestion_report_file $reports_dir/route_congestion.rpt
estimate_parasitics -global_routing
set setup_global [sta::worst_slack -max]
set hold_global [sta::worst_slack -min]

# ANTENNAS
# The kit's LEF has no antenna rules, so this reports nothing unless the rules change.
check_antennas -report_file $reports_dir/route_antennas.rpt

# DETAILED ROUTE
# The router's last markers go to its own finishing pass. Whatever remains is counted here and stops the final stage.
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
set markers [finish_routing]

# FILL
# Every row is filled, as the layout checks want. Filler cells carry only the supply rails, so they go in after
# routing without touching a wire.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $reports_dir/route_check_placement.rpt

write_db $results_dir/8_route.odb

# REPORTS
set summary [open $reports_dir/route_summary.rpt w]
puts $summary [format "global route: no overflow, setup slack %.1f ps, hold slack %.1f ps" $setup_global $hold_global]
puts $summary "detailed route: $markers router markers"
close $summary
report_design_area >> $reports_dir/route_summary.rpt
