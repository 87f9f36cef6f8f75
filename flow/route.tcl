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
global_route -verbose -congestion_report_file $reports_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
set setup_margin 10 ;# kept for extraction
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports_dir/route_check_placement.rpt
global_route -verbose -congestion_report_file $reports_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports_dir/route_global_slack.rpt
report_tns >> $reports_dir/route_global_slack.rpt
report_worst_slack -min >> $reports_dir/route_global_slack.rpt

# ANTENNAS
# The kit's LEF has no antenna rules, so this reports nothing unless the rules change.
check_antennas -report_file $reports_dir/route_antennas.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
set markers [detailed_route -check_only]
puts "route: $markers router markers left"

# FILL
# Every row is filled, as the layout checks want. Filler cells carry only the supply rails, so they go in after
# routing without touching a wire.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $reports_dir/route_check_placement.rpt

write_db $results_dir/8_route.odb
